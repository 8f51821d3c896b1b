# Survivor 7, mean unit forward_hit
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
survivor: read_slang -G RESET_CYCLES=1 --top mean_unit_miter memory_cut.sv mean_unit.sv mutant.sv mean_unit_miter.sv
survivor_cover: read_slang -G RESET_CYCLES=1 --top mean_unit_miter memory_cut.sv mean_unit.sv mutant.sv mean_unit_miter.sv
no_reset: read_slang -G RESET_CYCLES=0 --top mean_unit_miter memory_cut.sv mean_unit.sv mutant.sv mean_unit_miter.sv
flush0: read_slang -G RESET_CYCLES=1 --top mean_unit_miter memory_cut.sv mean_unit.sv mutant.sv mean_unit_miter.sv
flush0_ports: read_slang -G RESET_CYCLES=1 -D PORTS_ONLY --top mean_unit_miter memory_cut.sv mean_unit.sv mutant.sv mean_unit_miter.sv
prep -top mean_unit_miter
flatten
memory_map

[files]
free_value.v
memory_cut.sv
mean_unit_miter.sv
../../rtl/mean_unit.sv
survivor: mutant.sv build/mutants/mean_unit_rst0.sv
survivor_cover: mutant.sv build/mutants/mean_unit_rst0.sv
no_reset: mutant.sv build/mutants/mean_unit_rst0.sv
flush0: mutant.sv build/mutants/mean_unit_flush0.sv
flush0_ports: mutant.sv build/mutants/mean_unit_flush0.sv
