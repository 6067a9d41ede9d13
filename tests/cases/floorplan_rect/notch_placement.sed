# expect: no placement blockage
/^END PINS/a\
BLOCKAGES 1 ;\
    - PLACEMENT RECT ( 56646 89100 ) ( 115452 180360 ) ;\
END BLOCKAGES
