# expect: lacks its closing count line
$d
