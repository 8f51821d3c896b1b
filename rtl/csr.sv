// Control and status registers
module csr
  import goethite_pkg::*;
#(
  parameter int TIME_BINS = 16
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    core_rst,
  input  logic                    scan_en,
  input  logic [7:0]              s_axil_awaddr,
  input  logic                    s_axil_awvalid,
  output logic                    s_axil_awready,
  input  logic [31:0]             s_axil_wdata,
  input  logic [3:0]              s_axil_wstrb,
  input  logic                    s_axil_wvalid,
  output logic                    s_axil_wready,
  output logic [1:0]              s_axil_bresp,
  output logic                    s_axil_bvalid,
  input  logic                    s_axil_bready,
  input  logic [7:0]              s_axil_araddr,
  input  logic                    s_axil_arvalid,
  output logic                    s_axil_arready,
  output logic [31:0]             s_axil_rdata,
  output logic [1:0]              s_axil_rresp,
  output logic                    s_axil_rvalid,
  input  logic                    s_axil_rready,
  output logic                    cfg_irq,
  output logic [3:0]              command_toggle,
  output logic [7:0]              offset,
  output logic [7:0]              gain,
  output logic [3:0]              window_first,
  output logic [3:0]              window_last,
  output logic                    stop_on_full,
  input  logic [STATUS_WIDTH-1:0] status,
  input  logic [EVENT_COUNT-1:0]  core_events,
  input  logic [31:0]             stop_index,
  input  logic [31:0]             ui_count
);

  localparam logic [31:0] IDENTITY = {16'h4745, 8'(TIME_BINS), 8'h02};
  localparam logic [3:0]  LAST_BIN = 4'(TIME_BINS - 1);

  logic [1:0]             access_hold;
  logic                   access_enable;
  logic                   address_full;
  logic                   data_full;
  logic [7:0]             write_address;
  logic [15:0]            write_data;
  logic [1:0]             write_strobe;
  logic                   address_accept;
  logic                   data_accept;
  logic                   read_accept;
  logic                   write_perform;
  logic                   write_mapped;
  logic                   write_clk;
  logic                   settings_clk;
  logic                   read_clk;
  logic                   read_mapped;
  logic [31:0]            read_value;
  logic [EVENT_COUNT-1:0] events;
  logic [EVENT_COUNT-1:0] irq_enable;
  logic [EVENT_COUNT-1:0] event_clear;
  logic                   command_error;
  logic [3:0]             command_bits;
  logic                   command_write;

  // Hold off access around either reset
  always_ff @(posedge clk) begin
    if (rst || core_rst) begin
      access_hold <= 2'd2;
      access_enable <= 1'b0;
    end else if (access_hold != 2'd0) begin
      access_hold <= access_hold - 2'd1;
      access_enable <= access_hold == 2'd1;
    end
  end

  // Accept one write and one read at a time
  assign s_axil_awready = access_enable & ~address_full & ~s_axil_bvalid;
  assign s_axil_wready = access_enable & ~data_full & ~s_axil_bvalid;
  assign s_axil_arready = access_enable & ~s_axil_rvalid;
  assign address_accept = s_axil_awvalid & s_axil_awready;
  assign data_accept = s_axil_wvalid & s_axil_wready;
  assign read_accept = s_axil_arvalid & s_axil_arready;
  assign write_perform = address_full & data_full & ~s_axil_bvalid;

  // Hold the write request
  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (address_accept | data_accept),
    .scan_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (address_accept) begin
      write_address <= s_axil_awaddr;
    end
    if (data_accept) begin
      write_data <= s_axil_wdata[15:0];
      write_strobe <= s_axil_wstrb[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      address_full <= 1'b0;
      data_full <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= 2'b00;
    end else begin
      if (write_perform) begin
        address_full <= 1'b0;
        data_full <= 1'b0;
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= write_mapped ? 2'b00 : 2'b10;
      end else begin
        if (address_accept) begin
          address_full <= 1'b1;
        end
        if (data_accept) begin
          data_full <= 1'b1;
        end
        if (s_axil_bready) begin
          s_axil_bvalid <= 1'b0;
        end
      end
    end
  end

  assign write_mapped = (write_address[1:0] == 2'b00) && (write_address[7:2] <= REGISTER_CONTROL);

  // Decode the command word
  assign command_write = write_perform & (write_address[7:2] == REGISTER_COMMAND) & write_strobe[0];
  assign command_bits = write_data[3:0];
  assign command_error = command_write & ((command_bits & (command_bits - 4'd1)) != 4'd0);

  // Toggle one command at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      command_toggle <= '0;
    end else if (command_write && !command_error) begin
      command_toggle <= command_toggle ^ command_bits;
    end
  end

  // Write the settings
  clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (write_perform | rst),
    .scan_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      irq_enable <= '0;
      offset <= 8'h00;
      gain <= 8'h08;
      window_first <= 4'h0;
      window_last <= LAST_BIN;
      stop_on_full <= 1'b0;
    end else begin
      if (write_address[7:2] == REGISTER_IRQ_ENABLE && write_strobe[0]) begin
        irq_enable <= write_data[EVENT_COUNT-1:0];
      end
      if (write_address[7:2] == REGISTER_BINNING) begin
        if (write_strobe[0]) begin
          offset <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          gain <= write_data[15:8];
        end
      end
      if (write_address[7:2] == REGISTER_WINDOW) begin
        if (write_strobe[0]) begin
          window_first <= write_data[3:0];
        end
        if (write_strobe[1]) begin
          window_last <= write_data[11:8];
        end
      end
      if (write_address[7:2] == REGISTER_CONTROL && write_strobe[0]) begin
        stop_on_full <= write_data[0];
      end
    end
  end

  // Collect the events
  // A new event wins over a clear of the same bit.
  assign event_clear = (write_perform && write_address[7:2] == REGISTER_EVENTS && write_strobe[0]) ?
                       write_data[EVENT_COUNT-1:0] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
      cfg_irq <= 1'b0;
    end else begin
      events <= (events & ~event_clear) | core_events | {{(EVENT_COUNT-1){1'b0}}, command_error};
      cfg_irq <= |(events & irq_enable);
    end
  end

  // Select the read value
  assign read_mapped = (s_axil_araddr[1:0] == 2'b00) && (s_axil_araddr[7:2] <= REGISTER_CONTROL);

  always_comb begin
    case (read_mapped ? s_axil_araddr[7:2] : 6'h3F)
      REGISTER_ID:         read_value = IDENTITY;
      REGISTER_STATUS:     read_value = 32'(status);
      REGISTER_EVENTS:     read_value = 32'(events);
      REGISTER_IRQ_ENABLE: read_value = 32'(irq_enable);
      REGISTER_BINNING:    read_value = {16'h0000, gain, offset};
      REGISTER_WINDOW:     read_value = {20'h00000, window_last, 4'h0, window_first};
      REGISTER_STOP_INDEX: read_value = stop_index;
      REGISTER_UI_COUNT:   read_value = ui_count;
      REGISTER_CONTROL:    read_value = {31'd0, stop_on_full};
      default:             read_value = 32'h0000_0000;
    endcase
  end

  // Register the read response
  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_accept | rst),
    .scan_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      s_axil_rdata <= '0;
      s_axil_rresp <= 2'b00;
    end else begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_mapped ? 2'b00 : 2'b10;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_accept) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

endmodule
