s/    if (state == START) begin/    if (state != IDLE) begin/
