module txeq_taps (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [6:0]   sel,
  input  logic         strobe,
  output logic         ram_ren,
  output logic [6:0]   ram_raddr,
  input  logic [63:0]  ram_rdata_a,
  input  logic [63:0]  ram_rdata_b,
  input  logic         handover_valid,
  input  logic [126:0] handover_data,
  input  logic         written_valid,
  output logic [59:0]  taps_a,
  output logic [59:0]  taps_b,
  output logic [6:0]   active_row,
  output logic         tap_event
);

  // tap 0 = 1024 is Booth digit 2 = +4, the rest zero
  localparam logic [59:0] UNITY = 60'h000_0000_0000_1000;

  logic [6:0]  handover_row;
  logic [59:0] handover_a;
  logic [59:0] handover_b;

  logic        read_q;
  logic [6:0]  read_row_q;

  logic        copy_valid;
  logic [6:0]  copy_row;
  logic [59:0] copy_a;
  logic [59:0] copy_b;

  logic        load_q;
  logic [6:0]  load_row_q;
  logic [59:0] load_a_q;
  logic [59:0] load_b_q;

  logic        read_fresh;
  logic        read_copy;
  logic        load_fresh;
  logic        active_fresh;

  assign handover_row = handover_data[126:120];
  assign handover_b = handover_data[119:60];
  assign handover_a = handover_data[59:0];

  // macro read at edge 1
  assign ram_ren = strobe;
  assign ram_raddr = sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= strobe;
    end
  end

  always_ff @(posedge clk) begin
    read_row_q <= sel;
  end

  // handed-over copy, held until the macro row is written
  // it outlives a reset of the fb side, so a row whose write was cut off still reads its new taps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else if (handover_valid) begin
      copy_valid <= 1'b1;
    end else if (written_valid) begin
      copy_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handover_valid) begin
      copy_row <= handover_row;
      copy_a <= handover_a;
      copy_b <= handover_b;
    end
  end

  // read data at edge 2, or the copy of a row under write-back
  assign read_fresh = handover_valid && handover_row == read_row_q;
  assign read_copy = copy_valid && copy_row == read_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= 1'b0;
    end else begin
      load_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    load_row_q <= read_row_q;
    if (read_fresh) begin
      load_a_q <= handover_a;
      load_b_q <= handover_b;
    end else if (read_copy) begin
      load_a_q <= copy_a;
      load_b_q <= copy_b;
    end else begin
      load_a_q <= ram_rdata_a[59:0];
      load_b_q <= ram_rdata_b[59:0];
    end
  end

  // active taps at edge 3
  // a hand-over that arrives now wins over the taps already loaded for its row
  assign load_fresh = handover_valid && handover_row == load_row_q;
  assign active_fresh = handover_valid && handover_row == active_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_row <= 7'd0;
      taps_a <= UNITY;
      taps_b <= UNITY;
    end else if (load_q) begin
      active_row <= load_row_q;
      if (load_fresh) begin
        taps_a <= handover_a;
        taps_b <= handover_b;
      end else begin
        taps_a <= load_a_q;
        taps_b <= load_b_q;
      end
    end else if (active_fresh) begin
      taps_a <= handover_a;
      taps_b <= handover_b;
    end
  end

  assign tap_event = strobe || (load_q ? load_fresh : active_fresh);

endmodule
