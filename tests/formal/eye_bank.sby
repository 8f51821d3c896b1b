# Survivor 16, eye bank forward_valid
[tasks]
survivor
survivor_cover
no_reset
flush0
flush0_ports

[options]
mode prove
flush0_ports: mode bmc
survivor_cover: mode cover
depth 6
timeout 120
no_reset: expect fail
flush0: expect fail
flush0_ports: expect fail

[engines]
~flush0_ports: smtbmc yices
flush0_ports: abc bmc3

[script]
read_verilog -formal free_value.v
survivor: read_slang -G RESET_CYCLES=1 --top eye_bank_miter memory_cut.sv sample_binner.sv eye_bank.sv mutant.sv eye_bank_miter.sv
survivor_cover: read_slang -G RESET_CYCLES=1 --top eye_bank_miter memory_cut.sv sample_binner.sv eye_bank.sv mutant.sv eye_bank_miter.sv
no_reset: read_slang -G RESET_CYCLES=0 --top eye_bank_miter memory_cut.sv sample_binner.sv eye_bank.sv mutant.sv eye_bank_miter.sv
flush0: read_slang -G RESET_CYCLES=1 --top eye_bank_miter memory_cut.sv sample_binner.sv eye_bank.sv mutant.sv eye_bank_miter.sv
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
survivor: mutant.sv build/mutants/eye_bank_rst0.sv
survivor_cover: mutant.sv build/mutants/eye_bank_rst0.sv
no_reset: mutant.sv build/mutants/eye_bank_rst0.sv
flush0: mutant.sv build/mutants/eye_bank_flush0.sv
flush0_ports: mutant.sv build/mutants/eye_bank_flush0.sv
