s/assign breq_load = destination_count != 2'd2 \&\& /assign breq_load = /
