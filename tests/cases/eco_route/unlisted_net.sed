# expect: _000003_ has pins but no wiring
# nets: _000001_
/^    - _000003_ /,/;$/{
/^    - _000003_ /s/$/ ;/
/^      \(+ ROUTED\|NEW\) /d
}
