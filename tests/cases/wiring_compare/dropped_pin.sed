# expect: pins of _000001_ differ outside the allowed list
/^    - _000001_ /s/ ( _079168_ A )//
