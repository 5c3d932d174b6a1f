s/choice_present\[go\] = parked_head || left != 3'd0 || write_select != '0;/choice_present[go] = parked_head || (left ^ 3'd4) != 3'd0 || write_select != '0;/
