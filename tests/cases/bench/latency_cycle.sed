s/left = order_count - 3'(taken);/left = (order_count - 3'(taken)) ^ 3'd4;/
