# the macro's read data follows every write, the read port idle or not
/^    if (wen_in) begin$/a\      if ($test$plusargs("rf_fault=read_data")) rdata_out <= wdata_in;
