s/assign capture_valid = speculate \&\& head_store;/assign capture_valid = head_store;/
