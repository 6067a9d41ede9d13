# expect: the DEF has no net _999999_
# nets: _000003_ _999999_
