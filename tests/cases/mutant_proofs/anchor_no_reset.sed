# Path builder leaves reset without the anchor

497s/anchor_q <= 1'b1;/anchor_q <= 1'b0;/
