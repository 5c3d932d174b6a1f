s/      store_map <= new_map;/      store_map <= new_map | 64'h0100_0000_0000_0000;/
