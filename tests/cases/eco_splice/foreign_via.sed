# expect: uses vias that
/^END VIAS/i\    - VIA23_SCRATCH + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
/^    - _000003_ /,/;$/s/^      NEW M2 ( 152865 7875 ) VIA23$/      NEW M2 ( 152865 7875 ) VIA23_SCRATCH/
