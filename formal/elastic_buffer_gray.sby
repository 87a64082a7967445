[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 60
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_verilog -lib fakeregfile_32x46.v
read_slang lle_sync.sv lle_reset_sync.sv lle_sram_2clk_32x46.sv lle_elastic_buffer.sv elastic_buffer_gray_harness.sv --top lle_elastic_buffer_gray_harness
prep -top lle_elastic_buffer_gray_harness
setundef -anyseq

[files]
../rtl/macros/fakeregfile_32x46.v
../rtl/lle_sync.sv
../rtl/lle_reset_sync.sv
../rtl/lle_sram_2clk_32x46.sv
../rtl/lle_elastic_buffer.sv
elastic_buffer_gray_harness.sv
