# expect: CORE_IN_RESET never read 1
# expect: CORE_RESET_SEEN not set
s/ || !reset_shown;/;/
