#!/usr/bin/env python3
# Unit test checks against broken copies
import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Each case breaks one line of the design or of the testbench's reference, and names the check that
# must report it. The copies go to the build folder, never over the sources.
CASES = [
    # Eye bank merge
    ("bank_older_off", "eye_bank", "rtl/eye_bank.sv",
     "hit_older <= commit_count & (commit_addr == read_addr);", "hit_older <= 1'b0;", "write"),
    ("bank_newer_off", "eye_bank", "rtl/eye_bank.sv",
     "hit_newer <= write_count & (write_addr == read_addr);", "hit_newer <= 1'b0;", "write"),
    ("bank_older_wins", "eye_bank", "rtl/eye_bank.sv",
     "hit_newer ? commit_word : hit_older ? older_word : ram_rdata",
     "hit_older ? older_word : hit_newer ? commit_word : ram_rdata", "write"),
    ("bank_newer_uncounted", "eye_bank", "rtl/eye_bank.sv",
     "hit_newer <= write_count & (write_addr == read_addr);", "hit_newer <= (write_addr == read_addr);", "write"),
    ("bank_older_from_write", "eye_bank", "rtl/eye_bank.sv",
     "hit_older <= commit_count & (commit_addr == read_addr);",
     "hit_older <= commit_count & (write_addr == read_addr);", "write"),
    ("bank_no_saturation", "eye_bank", "rtl/eye_bank.sv",
     "assign new_counter = counter_full ? old_counter : old_counter + 16'd1;",
     "assign new_counter = old_counter + 16'd1;", "write"),
    ("bank_whole_word", "eye_bank", "rtl/eye_bank.sv",
     "assign ram_wmask[16*field +: 16] = {16{commit_field[field]}};",
     "assign ram_wmask[16*field +: 16] = {16{1'b1}};", "write"),
    ("bank_write_at_edge_6", "eye_bank", "rtl/eye_bank.sv",
     ".wen   (commit_wen),", ".wen   (write_count | write_clear),", "write"),
    ("bank_read_uncounted", "eye_bank", "rtl/eye_bank.sv",
     "assign ram_ren = count_read | drain_read;", "assign ram_ren = drain_read;", "read"),
    ("bank_drain_bit_0", "eye_bank", "rtl/eye_bank.sv",
     "assign drain_data = ram_rdata;", "assign drain_data = {ram_rdata[63:1], 1'b0};", "drain"),
    # Eye bank flush and reset
    ("bank_flush_keeps_selects", "eye_bank", "rtl/eye_bank.sv",
     "if (rst || flush) begin\n      hit_newer", "if (rst) begin\n      hit_newer", "write"),
    ("bank_flush_keeps_commit_count", "eye_bank", "rtl/eye_bank.sv",
     "if (rst || flush) begin\n      commit_count", "if (rst) begin\n      commit_count", "write"),
    ("bank_reset_keeps_commit_wen", "eye_bank", "rtl/eye_bank.sv",
     "commit_wen <= 1'b0;", "commit_wen <= write_count | write_clear;", "write"),
    # Eye bank mark and saturation pulse
    ("bank_mark_at_edge_5", "eye_bank", "rtl/eye_bank.sv",
     "assign mark_written = commit_mark;", "assign mark_written = write_mark;", "mark"),
    ("bank_mark_stuck_high", "eye_bank", "rtl/eye_bank.sv",
     "commit_mark <= write_mark;", "commit_mark <= 1'b1;", "mark"),
    ("bank_mark_reset_high", "eye_bank", "rtl/eye_bank.sv",
     "commit_mark <= 1'b0;", "commit_mark <= 1'b1;", "mark"),
    ("bank_saturated_uncounted", "eye_bank", "rtl/eye_bank.sv",
     "saturated <= write_count & counter_full;", "saturated <= counter_full;", "saturated"),
    # Eye bank full flag
    ("bank_full_bits_15_5", "eye_bank", "rtl/eye_bank.sv",
     "full <= commit_count & (&commit_counter[15:4]);", "full <= commit_count & (&commit_counter[15:5]);", "full"),
    ("bank_full_bits_14_4", "eye_bank", "rtl/eye_bank.sv",
     "full <= commit_count & (&commit_counter[15:4]);", "full <= commit_count & (&commit_counter[14:4]);", "full"),
    ("bank_full_no_register", "eye_bank", "rtl/eye_bank.sv",
     "  always_ff @(posedge clk) begin\n    if (rst || flush) begin\n      full <= 1'b0;\n    end else begin\n"
     "      full <= commit_count & (&commit_counter[15:4]);\n    end\n  end\n",
     "  assign full = commit_count & (&commit_counter[15:4]);\n", "full"),
    ("bank_full_uncounted", "eye_bank", "rtl/eye_bank.sv",
     "full <= commit_count & (&commit_counter[15:4]);", "full <= &commit_counter[15:4];", "full"),
    ("bank_full_from_commit_wen", "eye_bank", "rtl/eye_bank.sv",
     "full <= commit_count & (&commit_counter[15:4]);", "full <= commit_wen & (&commit_counter[15:4]);", "full"),
    ("bank_full_flush_kept", "eye_bank", "rtl/eye_bank.sv",
     "if (rst || flush) begin\n      full", "if (rst) begin\n      full", "full"),
    ("bank_full_reset_kept", "eye_bank", "rtl/eye_bank.sv",
     "if (rst || flush) begin\n      full", "if (flush) begin\n      full", "full"),
    ("bank_reset_keeps_commit_count", "eye_bank", "rtl/eye_bank.sv",
     "if (rst || flush) begin\n      commit_count", "if (flush) begin\n      commit_count", "full"),
    # Eye bank reference and plan
    ("bank_reference_no_older", "eye_bank", "tests/unit/eye_bank_tb.sv",
     "      end else if (!current.no_forward && live(at - 4)", "      end else if (1'b0 && live(at - 4)", "ideal"),
    ("bank_plan_distance", "eye_bank", "tests/unit/eye_bank_tb.sv",
     "for (int gap = 1; gap < distance; gap++) begin", "for (int gap = 0; gap < distance; gap++) begin", "plan"),
    ("bank_plan_full", "eye_bank", "tests/unit/eye_bank_tb.sv",
     "preload(76, value % 4, value - 1);", "preload(76, value % 4, value - 17);", "plan"),
    # Mean unit merge and cap
    ("mean_older_off", "mean_unit", "rtl/mean_unit.sv",
     "hit_older <= commit_accumulate & (next_write_addr == commit_addr);", "hit_older <= 1'b0;", "write"),
    ("mean_newer_off", "mean_unit", "rtl/mean_unit.sv",
     "hit_newer <= accumulate & (next_write_addr == write_addr);", "hit_newer <= 1'b0;", "write"),
    ("mean_older_wins", "mean_unit", "rtl/mean_unit.sv",
     "hit_newer ? commit_row : hit_older ? older_row : ram_rdata",
     "hit_older ? older_row : hit_newer ? commit_row : ram_rdata", "write"),
    ("mean_full_row_written", "mean_unit", "rtl/mean_unit.sv",
     "commit_wen <= accumulate | write_clear;", "commit_wen <= write_count | write_clear;", "write"),
    ("mean_full_row_forwarded_newer", "mean_unit", "rtl/mean_unit.sv",
     "hit_newer <= accumulate & (next_write_addr == write_addr);",
     "hit_newer <= write_count & (next_write_addr == write_addr);", "write"),
    ("mean_full_row_forwarded_older", "mean_unit", "rtl/mean_unit.sv",
     "commit_accumulate <= accumulate;", "commit_accumulate <= write_count;", "write"),
    ("mean_cap_one_late", "mean_unit", "rtl/mean_unit.sv",
     "assign full = old_count >= ROW_CAP;", "assign full = old_count > ROW_CAP;", "row_full"),
    ("mean_sum_29_bits", "mean_unit", "rtl/mean_unit.sv",
     "assign new_sum[bin] = old_sum[bin] + {22'd0, samples_write[8*bin +: 8]};",
     "assign new_sum[bin] = {1'b0, old_sum[bin][28:0] + {21'd0, samples_write[8*bin +: 8]}};", "write"),
    ("mean_write_at_edge_6", "mean_unit", "rtl/mean_unit.sv",
     ".wen   (commit_wen),", ".wen   (accumulate | write_clear),", "write"),
    ("mean_drain_bit_0", "mean_unit", "rtl/mean_unit.sv",
     "assign drain_row = ram_rdata;", "assign drain_row = {ram_rdata[ROW_BITS-1:1], 1'b0};", "drain"),
    ("mean_read_uncounted", "mean_unit", "rtl/mean_unit.sv",
     ".ren   (count_read | drain_read),", ".ren   (drain_read),", "read"),
    # Mean unit flush and reset
    ("mean_flush_keeps_selects", "mean_unit", "rtl/mean_unit.sv",
     "if (rst || flush) begin\n      hit_newer", "if (rst) begin\n      hit_newer", "write"),
    ("mean_flush_keeps_commit_accumulate", "mean_unit", "rtl/mean_unit.sv",
     "if (rst || flush) begin\n      commit_accumulate", "if (rst) begin\n      commit_accumulate", "write"),
    ("mean_reset_keeps_commit_wen", "mean_unit", "rtl/mean_unit.sv",
     "commit_wen <= 1'b0;", "commit_wen <= accumulate | write_clear;", "write"),
    # Mean unit mark and row-full pulse
    ("mean_mark_at_edge_5", "mean_unit", "rtl/mean_unit.sv",
     "assign mark_written = commit_mark;", "assign mark_written = write_mark;", "mark"),
    ("mean_row_full_uncounted", "mean_unit", "rtl/mean_unit.sv",
     "row_full <= write_count & full;", "row_full <= full;", "row_full"),
    # Mean unit reference and plan
    ("mean_reference_no_older", "mean_unit", "tests/unit/mean_unit_tb.sv",
     "      end else if (!current.no_forward && adding(at - 4)", "      end else if (1'b0 && adding(at - 4)", "ideal"),
    ("mean_plan_distance", "mean_unit", "tests/unit/mean_unit_tb.sv",
     "for (int gap = 1; gap < distance; gap++) begin", "for (int gap = 0; gap < distance; gap++) begin", "plan"),
]

SOURCES = {
    "eye_bank": ["rtl/eye_bank.sv", "rtl/sample_binner.sv", "rtl/eye_bank_ram.sv", "tests/unit/eye_bank_tb.sv"],
    "mean_unit": ["rtl/mean_unit.sv", "rtl/mean_ram.sv", "tests/unit/mean_unit_tb.sv"],
}


def run_case(case, build):
    name, unit, target, find, replace, check = case
    folder = build / name
    shutil.rmtree(folder, ignore_errors=True)

    # Copy the sources and break the one line
    for source in SOURCES[unit]:
        copy = folder / source
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / source, copy)
    text = (folder / target).read_text()
    sites = text.count(find)
    if sites != 1:
        return name, False, f"'{find}' occurs {sites} times in {target}, expected exactly once"
    (folder / target).write_text(text.replace(find, replace))

    # Build and run with the unit's own script
    environment = dict(os.environ, RTL_DIR=str(folder / "rtl"), TB_DIR=str(folder / "tests/unit"),
                       UNIT_BUILD=str(folder / "build"))
    result = subprocess.run(["bash", str(ROOT / f"tests/unit/run_{unit}.sh")], env=environment,
                            capture_output=True, text=True, timeout=900)
    (folder / "run.log").write_text(result.stdout + result.stderr)
    fired = sorted(set(re.findall(r"^FAIL (\w+):", result.stdout, flags=re.MULTILINE)) - {f"{unit}_tb"})
    if result.returncode == 0 or "PASS " in result.stdout:
        return name, False, "passed, expected a failure"
    if check not in fired:
        return name, False, f"failed with {', '.join(fired) or 'no check'}, expected {check}"
    return name, True, f"failed with {', '.join(fired)}"


parser = argparse.ArgumentParser()
parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/unit/broken")
parser.add_argument("--jobs", type=int, default=2, help="cases built at once, each with two compile threads")
parser.add_argument("cases", nargs="*", help="names of the cases to run, default all")
args = parser.parse_args()

chosen = [case for case in CASES if not args.cases or case[0] in args.cases]
if not chosen:
    sys.exit("run_broken: no case matches")

# Run the cases and report each as it ends
missed = 0
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    futures = {pool.submit(run_case, case, args.build): case for case in chosen}
    for future in concurrent.futures.as_completed(futures):
        name, caught, text = future.result()
        missed += 0 if caught else 1
        print(f"run_broken: {name}: {text}{'' if caught else ' (MISSED)'}", flush=True)

print(f"run_broken: {len(chosen) - missed} of {len(chosen)} broken copies caught by the named check")
sys.exit(1 if missed else 0)
