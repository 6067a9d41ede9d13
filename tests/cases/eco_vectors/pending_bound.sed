# file: update_eco2.stim
# The capture on the sixth ring edge after the update on an idle slice expects pending set, as the
# released rule gives it.
s/^rc 0005828100157F6041 1FFFFFFFFFFFFFFFFF$/rc 0805828100157F6041 1FFFFFFFFFFFFFFFFF/
