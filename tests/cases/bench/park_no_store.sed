s/assign park_now = park_store || park_stale;/assign park_now = park_stale;/
