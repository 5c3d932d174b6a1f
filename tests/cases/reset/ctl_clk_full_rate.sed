s/divide_q <= ~divide_q;/divide_q <= ~divide_q | ctl_reset_sync;/
