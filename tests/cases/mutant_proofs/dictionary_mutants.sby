[tasks]
mutant_14
mutant_16
mutant_14_way_1
mutant_16_free
mutant_16_no_flush

[options]
mutant_14: mode prove
mutant_16: mode prove
mutant_14_way_1: mode bmc
mutant_16_free: mode bmc
mutant_16_no_flush: mode bmc
depth 12

[engines]
smtbmc yices

[script]
mutant_14: read_slang --top dictionary_miter -D FIRST_WAY_ORDER trenc_dictionary.sv mutant_14.sv sram_free_read.sv dictionary_miter.sv
mutant_16: read_slang --top dictionary_miter -D ANCHOR_FIRST trenc_dictionary.sv mutant_16.sv sram_free_read.sv dictionary_miter.sv
mutant_14_way_1: read_slang --top dictionary_miter -D PORTS_ONLY trenc_dictionary.sv mutant_14_way_1.sv sram_free_read.sv dictionary_miter.sv
mutant_16_free: read_slang --top dictionary_miter -D PORTS_ONLY trenc_dictionary.sv mutant_16.sv sram_free_read.sv dictionary_miter.sv
mutant_16_no_flush: read_slang --top dictionary_miter -D ANCHOR_FIRST -D PORTS_ONLY trenc_dictionary.sv mutant_16_no_flush.sv sram_free_read.sv dictionary_miter.sv
setundef -undriven -anyseq
prep -top dictionary_miter

[files]
trenc_dictionary.sv
sram_free_read.sv
dictionary_miter.sv
mutant_14: mutant_14.sv
mutant_16: mutant_16.sv
mutant_14_way_1: mutant_14_way_1.sv
mutant_16_free: mutant_16.sv
mutant_16_no_flush: mutant_16_no_flush.sv
