# Way 1 of set 17 stuck valid in the update

s/^module trenc_dictionary (/module trenc_dictionary_mutant (/
210s/valid_bits\[index\] <= valid_bits\[index\] | pending_select\[1\];/valid_bits[index] <= (valid_bits[index] | ((index == 17) ? 8'd2 : 8'd0)) | pending_select[1];/
