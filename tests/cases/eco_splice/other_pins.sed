# expect: _000003_ has other pins
/^    - _000003_ /s/ ( _079558_ A )//
