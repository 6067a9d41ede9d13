# expect: _000003_ has no wiring
/^    - _000003_ /,/;$/{
/^    - _000003_ /s/$/ ;/
/^      \(+ ROUTED\|NEW\) /d
}
