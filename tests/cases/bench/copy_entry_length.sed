s/? copy_entry\[store_index\]/? (copy_entry[store_index] | {6'd0, store_index == 2'd1, 1'b0})/
