s/assign park_check_used = used\[park_check_slot\];/assign park_check_used = used[park_check_slot] ^ 4'd1;/
