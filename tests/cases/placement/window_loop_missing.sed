# expect: group window_loop is missing
/^path window_loop /d
