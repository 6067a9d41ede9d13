# expect: group unwrap_loop has no path or no register
/^path unwrap_loop /d
/^end$/i group unwrap_loop none
