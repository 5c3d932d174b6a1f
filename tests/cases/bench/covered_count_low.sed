s/    \.bits  (map_written | ~map_be),/    .bits  ((map_written | ~map_be) \& ~64'h0000_0020_0000_0000),/
