[tasks]
anchor
anchor_no_reset

[options]
mode prove

[engines]
abc pdr

[script]
anchor: read_slang --top anchor_order trenc_path_builder.sv trenc_segment_queue.sv anchor_order.sv
anchor_no_reset: read_slang --top anchor_order anchor_no_reset.sv trenc_segment_queue.sv anchor_order.sv
chformal -assert2assume a:src=trenc_segment_queue.sv*
setundef -undriven -anyseq
prep -top anchor_order

[files]
trenc_segment_queue.sv
anchor_order.sv
anchor: trenc_path_builder.sv
anchor_no_reset: anchor_no_reset.sv
