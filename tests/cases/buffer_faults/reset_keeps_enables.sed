# a core reset leaves the macros' enables as they were, so an access set up in the reset cycle goes ahead
/macro_ce <= '0;/d
/macro_we <= '0;/d
