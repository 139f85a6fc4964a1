# Mutant 16, set 92 kept through rst_core

s/^module trenc_dictionary (/module trenc_dictionary_mutant (/
206s/if (rst_core || pending_flush\[1\]) begin/if (((index == 92) ? 1'b0 : rst_core) || pending_flush[1]) begin/
