// Eye bank mutant miter
module eye_bank_miter #(
  parameter int RESET_CYCLES = 1
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] sample,
  input  logic [2:0] plane,
  input  logic       count,
  input  logic       mark,
  input  logic       in_window,
  input  logic [7:0] offset,
  input  logic [7:0] gain,
  input  logic       flush,
  input  logic       clear_en,
  input  logic [6:0] clear_addr,
  input  logic       drain_en,
  input  logic [6:0] drain_addr
);

  logic [63:0] gold_drain_data;
  logic        gold_mark_written;
  logic        gold_saturated;
  logic        gold_full;
  logic [63:0] gate_drain_data;
  logic        gate_mark_written;
  logic        gate_saturated;
  logic        gate_full;
  logic [3:0]  cycle = '0;
  logic        settled;
  logic        released = 1'b0;
  logic [1:0]  reset_history = 2'b11;
  logic        flag_after_reset;

  eye_bank gold (
    .clk          (clk),
    .rst          (rst),
    .sample       (sample),
    .plane        (plane),
    .count        (count),
    .mark         (mark),
    .in_window    (in_window),
    .offset       (offset),
    .gain         (gain),
    .flush        (flush),
    .clear_en     (clear_en),
    .clear_addr   (clear_addr),
    .drain_en     (drain_en),
    .drain_addr   (drain_addr),
    .drain_data   (gold_drain_data),
    .mark_written (gold_mark_written),
    .saturated    (gold_saturated),
    .full         (gold_full)
  );

  eye_bank_mutant gate (
    .clk          (clk),
    .rst          (rst),
    .sample       (sample),
    .plane        (plane),
    .count        (count),
    .mark         (mark),
    .in_window    (in_window),
    .offset       (offset),
    .gain         (gain),
    .flush        (flush),
    .clear_en     (clear_en),
    .clear_addr   (clear_addr),
    .drain_en     (drain_en),
    .drain_addr   (drain_addr),
    .drain_data   (gate_drain_data),
    .mark_written (gate_mark_written),
    .saturated    (gate_saturated),
    .full         (gate_full)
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

  // Track the last two reset samples
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], rst};
  end

  // Excuse the flag loaded one edge after a reset edge
  // A mutant that keeps the commit count bit at a reset edge can raise full from that stage at the
  // next edge only. FULL_AFTER_RESET proves that no other port or edge differs.
`ifdef FULL_AFTER_RESET
  assign flag_after_reset = reset_history[1] && !reset_history[0];
`else
  assign flag_after_reset = 1'b0;
`endif

  // Compare the ports
  always_comb begin
    if (settled) begin
      assert (gold_drain_data == gate_drain_data);
      assert (gold_mark_written == gate_mark_written);
      assert (gold_saturated == gate_saturated);
      assert (gold_full == gate_full || flag_after_reset);
    end
  end

  // Share the read data of the memory
  // The shared data stands for two macros that hold the same words when reset ends, so it is sound only
  // while both copies issue the same reads and writes. Data is compared under its enable and mask only,
  // because the macro ignores it otherwise.
  always_comb begin
    assume (gold.u_ram.rdata == gate.u_ram.rdata);
    if (settled) begin
      assert (gold.u_ram.ren == gate.u_ram.ren);
      if (gold.u_ram.ren) begin
        assert (gold.u_ram.raddr == gate.u_ram.raddr);
      end
      assert (gold.u_ram.wen == gate.u_ram.wen);
      if (gold.u_ram.wen) begin
        assert (gold.u_ram.waddr == gate.u_ram.waddr);
        assert (gold.u_ram.wmask == gate.u_ram.wmask);
        assert ((gold.u_ram.wdata & gold.u_ram.wmask) == (gate.u_ram.wdata & gate.u_ram.wmask));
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
      cover (gold.commit_count != gate.commit_count);
      cover (released && gold.commit_count != gate.commit_count);
`elsif COVER_ADDRESS
      cover (gold.commit_addr != gate.commit_addr);
      cover (released && gold.commit_addr != gate.commit_addr);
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
  // and the commit count bit while no record is in the read stage.
  always_comb begin
    if (settled) begin
      assert (gold.count_product == gate.count_product);
      assert (gold.mark_product == gate.mark_product);
      assert (gold.count_read == gate.count_read);
      assert (gold.mark_read == gate.mark_read);
      assert (gold.drain_read == gate.drain_read);
      assert (gold.write_count == gate.write_count);
      assert (gold.write_clear == gate.write_clear);
      assert (gold.write_mark == gate.write_mark);
      assert (gold.commit_wen == gate.commit_wen);
      assert (gold.commit_mark == gate.commit_mark);
      assert (gold.plane_product == gate.plane_product);
      for (int row = 0; row < 3; row++) begin
        assert (gold.u_binner.product_rows[row] == gate.u_binner.product_rows[row]);
      end
      if (gold.count_read) begin
        assert (gold.plane_read == gate.plane_read);
        assert (gold.bin == gate.bin);
        assert (gold.commit_count == gate.commit_count);
      end
      if (gold.drain_read) begin
        assert (gold.drain_read_addr == gate.drain_read_addr);
      end
      if (gold.write_count || gold.write_clear) begin
        assert (gold.write_addr == gate.write_addr);
        assert (gold.write_field == gate.write_field);
      end
      if (gold.write_count) begin
        assert (gold.hit_newer == gate.hit_newer);
        assert (gold.hit_older == gate.hit_older);
      end
      if (gold.commit_wen) begin
        assert (gold.commit_addr == gate.commit_addr);
        assert (gold.commit_field == gate.commit_field);
        assert (gold.commit_word == gate.commit_word);
        assert (gold.commit_counter == gate.commit_counter);
      end
      if (gold.commit_count) begin
        assert (gold.commit_wen);
      end
      if (gold.write_count && gold.hit_older) begin
        assert (gold.older_word == gate.older_word);
      end
    end
  end
`endif

endmodule
