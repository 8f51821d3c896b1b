# Mean unit mutants that change no port
[tasks]
selects
selects_cover
commit
commit_cover
both
no_reset
selects_flush0
commit_flush0
flush0_ports

[options]
mode prove
flush0_ports: mode bmc
selects_cover: mode cover
commit_cover: mode cover
~flush0_ports: depth 6
flush0_ports: depth 8
timeout 120
no_reset: expect fail
selects_flush0: expect fail
commit_flush0: expect fail
flush0_ports: expect fail

[engines]
~flush0_ports: smtbmc yices
flush0_ports: abc bmc3

[script]
read_verilog -formal free_value.v
selects: read_slang -G RESET_CYCLES=1 --top mean_unit_miter memory_cut.sv mean_unit.sv mutant.sv mean_unit_miter.sv
selects_cover: read_slang -G RESET_CYCLES=1 --top mean_unit_miter memory_cut.sv mean_unit.sv mutant.sv mean_unit_miter.sv
commit: read_slang -G RESET_CYCLES=1 --top mean_unit_miter memory_cut.sv mean_unit.sv mutant.sv mean_unit_miter.sv
both: read_slang -G RESET_CYCLES=1 --top mean_unit_miter memory_cut.sv mean_unit.sv mutant.sv mean_unit_miter.sv
commit_cover: read_slang -G RESET_CYCLES=1 -D COVER_COMMIT --top mean_unit_miter memory_cut.sv mean_unit.sv mutant.sv mean_unit_miter.sv
no_reset: read_slang -G RESET_CYCLES=0 --top mean_unit_miter memory_cut.sv mean_unit.sv mutant.sv mean_unit_miter.sv
selects_flush0: read_slang -G RESET_CYCLES=1 --top mean_unit_miter memory_cut.sv mean_unit.sv mutant.sv mean_unit_miter.sv
commit_flush0: read_slang -G RESET_CYCLES=1 --top mean_unit_miter memory_cut.sv mean_unit.sv mutant.sv mean_unit_miter.sv
flush0_ports: read_slang -G RESET_CYCLES=1 -D PORTS_ONLY --top mean_unit_miter memory_cut.sv mean_unit.sv mutant.sv mean_unit_miter.sv
prep -top mean_unit_miter
flatten
memory_map

[files]
free_value.v
memory_cut.sv
mean_unit_miter.sv
../../rtl/mean_unit.sv
selects: mutant.sv build/mutants/mean_unit_selects_rst0.sv
selects_cover: mutant.sv build/mutants/mean_unit_selects_rst0.sv
commit: mutant.sv build/mutants/mean_unit_commit_rst0.sv
commit_cover: mutant.sv build/mutants/mean_unit_commit_rst0.sv
both: mutant.sv build/mutants/mean_unit_both_rst0.sv
no_reset: mutant.sv build/mutants/mean_unit_selects_rst0.sv
selects_flush0: mutant.sv build/mutants/mean_unit_selects_flush0.sv
commit_flush0: mutant.sv build/mutants/mean_unit_commit_flush0.sv
flush0_ports: mutant.sv build/mutants/mean_unit_selects_flush0.sv
