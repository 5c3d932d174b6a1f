s/^      if (open\[0\]) begin$/      if (entry == LINES - 1) begin\n        buffer_op[entry] <= req_op;\n      end\n&/
