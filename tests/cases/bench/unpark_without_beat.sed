s/if (arrive & in_last\[current\]) begin/if (~arrive \& in_last[current]) begin/
