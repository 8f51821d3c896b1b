// Mean unit mutant miter
module mean_unit_miter #(
  parameter int RESET_CYCLES = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] samples,
  input  logic [5:0]   pattern,
  input  logic         count,
  input  logic         mark,
  input  logic [15:0]  in_window,
  input  logic         flush,
  input  logic         clear_en,
  input  logic [5:0]   clear_addr,
  input  logic         drain_en,
  input  logic [5:0]   drain_addr
);

  localparam int MEAN_RAMS = 8;

  logic [64*MEAN_RAMS-1:0] gold_drain_row;
  logic                    gold_mark_written;
  logic                    gold_row_full;
  logic [64*MEAN_RAMS-1:0] gate_drain_row;
  logic                    gate_mark_written;
  logic                    gate_row_full;
  logic [3:0]              cycle = '0;
  logic                    settled;
  logic                    released = 1'b0;

  mean_unit gold (
    .clk          (clk),
    .rst          (rst),
    .samples      (samples),
    .pattern      (pattern),
    .count        (count),
    .mark         (mark),
    .in_window    (in_window),
    .flush        (flush),
    .clear_en     (clear_en),
    .clear_addr   (clear_addr),
    .drain_en     (drain_en),
    .drain_addr   (drain_addr),
    .drain_row    (gold_drain_row),
    .mark_written (gold_mark_written),
    .row_full     (gold_row_full)
  );

  mean_unit_mutant gate (
    .clk          (clk),
    .rst          (rst),
    .samples      (samples),
    .pattern      (pattern),
    .count        (count),
    .mark         (mark),
    .in_window    (in_window),
    .flush        (flush),
    .clear_en     (clear_en),
    .clear_addr   (clear_addr),
    .drain_en     (drain_en),
    .drain_addr   (drain_addr),
    .drain_row    (gate_drain_row),
    .mark_written (gate_mark_written),
    .row_full     (gate_row_full)
  );

  // Hold reset for the first cycles
  always_ff @(posedge clk) begin
    if (cycle < 4'(RESET_CYCLES)) begin
      cycle <= cycle + 4'd1;
    end
  end

  assign settled = cycle >= 4'(RESET_CYCLES);

  always_comb begin
    if (!settled) begin
      assume (rst);
    end
  end

  // Compare the ports
  always_comb begin
    if (settled) begin
      assert (gold_drain_row == gate_drain_row);
      assert (gold_mark_written == gate_mark_written);
      assert (gold_row_full == gate_row_full);
    end
  end

  // Share the read data of each memory
  // The shared data stands for two macros that hold the same words when reset ends, so it is sound only
  // while both copies issue the same reads and writes. Data is compared under its enable and mask only,
  // because the macro ignores it otherwise.
  for (genvar ram = 0; ram < MEAN_RAMS; ram++) begin : g_cut
    always_comb begin
      assume (gold.g_ram[ram].u_ram.rdata == gate.g_ram[ram].u_ram.rdata);
      if (settled) begin
        assert (gold.g_ram[ram].u_ram.ren == gate.g_ram[ram].u_ram.ren);
        if (gold.g_ram[ram].u_ram.ren) begin
          assert (gold.g_ram[ram].u_ram.raddr == gate.g_ram[ram].u_ram.raddr);
        end
        assert (gold.g_ram[ram].u_ram.wen == gate.g_ram[ram].u_ram.wen);
        if (gold.g_ram[ram].u_ram.wen) begin
          assert (gold.g_ram[ram].u_ram.waddr == gate.g_ram[ram].u_ram.waddr);
          assert (gold.g_ram[ram].u_ram.wmask == gate.g_ram[ram].u_ram.wmask);
          assert ((gold.g_ram[ram].u_ram.wdata & gold.g_ram[ram].u_ram.wmask) ==
                  (gate.g_ram[ram].u_ram.wdata & gate.g_ram[ram].u_ram.wmask));
        end
      end
    end
  end

  // Show that the mutated register does differ
  // The second cover needs a later reset, taken while flush is low.
  always_ff @(posedge clk) begin
    if (settled && !rst) begin
      released <= 1'b1;
    end
  end

  always_comb begin
    if (settled) begin
`ifdef COVER_COMMIT
      cover (gold.commit_accumulate != gate.commit_accumulate);
      cover (released && gold.commit_accumulate != gate.commit_accumulate);
`else
      cover (gold.hit_older != gate.hit_older);
      cover (released && gold.hit_newer != gate.hit_newer);
`endif
    end
  end

`ifndef PORTS_ONLY
  // Check that the internal state of both copies agrees
  // These invariants keep the induction short. A register that a mutant fails to reset needs to agree
  // only where a later stage uses it, so the selects may differ while no record is in the write stage
  // and the commit accumulate bit while no record is in the read stage.
  always_comb begin
    if (settled) begin
      assert (gold.count_input == gate.count_input);
      assert (gold.mark_input == gate.mark_input);
      assert (gold.count_read == gate.count_read);
      assert (gold.mark_read == gate.mark_read);
      assert (gold.drain_read == gate.drain_read);
      assert (gold.write_count == gate.write_count);
      assert (gold.write_clear == gate.write_clear);
      assert (gold.write_mark == gate.write_mark);
      assert (gold.commit_wen == gate.commit_wen);
      assert (gold.commit_mark == gate.commit_mark);
      assert (gold.samples_input == gate.samples_input);
      assert (gold.pattern_input == gate.pattern_input);
      if (gold.count_read) begin
        assert (gold.samples_read == gate.samples_read);
        assert (gold.commit_accumulate == gate.commit_accumulate);
      end
      if (gold.count_read || gold.drain_read) begin
        assert (gold.read_addr == gate.read_addr);
      end
      if (gold.write_count || gold.write_clear) begin
        assert (gold.write_addr == gate.write_addr);
      end
      if (gold.write_count) begin
        assert (gold.samples_write == gate.samples_write);
        assert (gold.hit_newer == gate.hit_newer);
        assert (gold.hit_older == gate.hit_older);
      end
      if (gold.commit_wen) begin
        assert (gold.commit_addr == gate.commit_addr);
        assert (gold.commit_row == gate.commit_row);
      end
      if (gold.commit_accumulate) begin
        assert (gold.commit_wen);
      end
      if (gold.write_count && gold.hit_older) begin
        assert (gold.older_row == gate.older_row);
      end
    end
  end
`endif

endmodule
