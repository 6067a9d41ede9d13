# expect: router violations
/^    - _000003_ /,/;$/s/^      NEW M2 ( 152865 7515 ) ( 152901 \* )$/&\n      NEW M2 ( 152073 7983 ) ( 152937 * )/
