# expect: no routing obstruction on M1 to M9
/^END PINS/a\
BLOCKAGES 1 ;\
    - LAYER M5 RECT ( 57726 90180 ) ( 115452 180360 ) ;\
END BLOCKAGES
