# Eye bank mutants that change no port
[tasks]
selects
selects_cover
commit
commit_cover
both
commit_flag
both_flag
address
address_cover
no_reset
selects_flush0
commit_flush0
flush0_ports
flag_rst0

[options]
mode prove
flush0_ports: mode bmc
selects_cover: mode cover
commit_cover: mode cover
address_cover: mode cover
~flush0_ports: depth 6
flush0_ports: depth 8
timeout 120
no_reset: expect fail
selects_flush0: expect fail
commit_flush0: expect fail
flush0_ports: expect fail
flag_rst0: expect fail

[engines]
~flush0_ports: smtbmc yices
flush0_ports: abc bmc3

[script]
read_verilog -formal free_value.v
selects: read_slang -G RESET_CYCLES=1 --top eye_bank_miter memory_cut.sv sample_binner.sv eye_bank.sv mutant.sv eye_bank_miter.sv
selects_cover: read_slang -G RESET_CYCLES=1 --top eye_bank_miter memory_cut.sv sample_binner.sv eye_bank.sv mutant.sv eye_bank_miter.sv
commit: read_slang -G RESET_CYCLES=1 --top eye_bank_miter memory_cut.sv sample_binner.sv eye_bank.sv mutant.sv eye_bank_miter.sv
address: read_slang -G RESET_CYCLES=1 --top eye_bank_miter memory_cut.sv sample_binner.sv eye_bank.sv mutant.sv eye_bank_miter.sv
address_cover: read_slang -G RESET_CYCLES=1 -D COVER_ADDRESS --top eye_bank_miter memory_cut.sv sample_binner.sv eye_bank.sv mutant.sv eye_bank_miter.sv
both: read_slang -G RESET_CYCLES=1 --top eye_bank_miter memory_cut.sv sample_binner.sv eye_bank.sv mutant.sv eye_bank_miter.sv
commit_flag: read_slang -G RESET_CYCLES=1 -D FULL_AFTER_RESET --top eye_bank_miter memory_cut.sv sample_binner.sv eye_bank.sv mutant.sv eye_bank_miter.sv
both_flag: read_slang -G RESET_CYCLES=1 -D FULL_AFTER_RESET --top eye_bank_miter memory_cut.sv sample_binner.sv eye_bank.sv mutant.sv eye_bank_miter.sv
commit_cover: read_slang -G RESET_CYCLES=1 -D COVER_COMMIT --top eye_bank_miter memory_cut.sv sample_binner.sv eye_bank.sv mutant.sv eye_bank_miter.sv
no_reset: read_slang -G RESET_CYCLES=0 --top eye_bank_miter memory_cut.sv sample_binner.sv eye_bank.sv mutant.sv eye_bank_miter.sv
selects_flush0: read_slang -G RESET_CYCLES=1 --top eye_bank_miter memory_cut.sv sample_binner.sv eye_bank.sv mutant.sv eye_bank_miter.sv
commit_flush0: read_slang -G RESET_CYCLES=1 --top eye_bank_miter memory_cut.sv sample_binner.sv eye_bank.sv mutant.sv eye_bank_miter.sv
flag_rst0: read_slang -G RESET_CYCLES=1 -D FULL_AFTER_RESET --top eye_bank_miter memory_cut.sv sample_binner.sv eye_bank.sv mutant.sv eye_bank_miter.sv
flush0_ports: read_slang -G RESET_CYCLES=1 -D PORTS_ONLY --top eye_bank_miter memory_cut.sv sample_binner.sv eye_bank.sv mutant.sv eye_bank_miter.sv
prep -top eye_bank_miter
flatten
memory_map

[files]
free_value.v
memory_cut.sv
eye_bank_miter.sv
../../rtl/sample_binner.sv
../../rtl/eye_bank.sv
selects: mutant.sv build/mutants/eye_bank_selects_rst0.sv
selects_cover: mutant.sv build/mutants/eye_bank_selects_rst0.sv
commit: mutant.sv build/mutants/eye_bank_commit_rst0.sv
commit_cover: mutant.sv build/mutants/eye_bank_commit_rst0.sv
both: mutant.sv build/mutants/eye_bank_both_rst0.sv
commit_flag: mutant.sv build/mutants/eye_bank_commit_rst0.sv
both_flag: mutant.sv build/mutants/eye_bank_both_rst0.sv
address: mutant.sv build/mutants/eye_bank_address_load.sv
address_cover: mutant.sv build/mutants/eye_bank_address_load.sv
no_reset: mutant.sv build/mutants/eye_bank_selects_rst0.sv
selects_flush0: mutant.sv build/mutants/eye_bank_selects_flush0.sv
commit_flush0: mutant.sv build/mutants/eye_bank_commit_flush0.sv
flush0_ports: mutant.sv build/mutants/eye_bank_selects_flush0.sv
flag_rst0: mutant.sv build/mutants/eye_bank_flag_rst0.sv
