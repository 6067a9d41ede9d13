# expect: ends early, so its session did not finish
/^end$/d
