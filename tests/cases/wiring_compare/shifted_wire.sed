# expect: wiring of _000003_ differs outside the allowed list
/^    - _000003_ /,/;$/s/^      NEW M2 ( 151065 7677 ) ( 152865 \* )$/      NEW M2 ( 151101 7677 ) ( 152865 * )/
