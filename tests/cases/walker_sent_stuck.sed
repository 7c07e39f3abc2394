s/rsp_use   = rsp_valid_q \&\& walk_sent_q\[rsp_id_q\] \&\&/rsp_use   = rsp_valid_q \&\& 1'b1 \&\&/
