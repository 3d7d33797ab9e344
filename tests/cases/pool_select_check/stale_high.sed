# Bad case of make pool-select-check-bad: the frame pool keeps a head's
# high macro named when the head is granted the low macro of its next page,
# so that the head's older-page slot table writes meet a nonzero cur_high
s/^\( *\)cur_high\[grant_head\]   <= '0;$/\1\/\/ bad case: the previous page's high macro stays named/
