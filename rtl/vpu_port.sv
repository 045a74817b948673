// West port column: the load and store registers of the vector memory ports.
// Both registers hold data only and are not reset.
module vpu_port
  import vpu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reset_q,
  input  logic                stall,
  input  logic                scan_en,

  input  logic                ld_valid,
  input  logic [519:0]        ld_data,
  output logic [LANES*32-1:0] ld_mant,
  output logic [7:0]          d_load_exp,

  input  logic [LANES*32-1:0] st_mant,
  input  logic                m1_store,
  input  logic [7:0]          m1_store_exp,
  output logic                st_valid,
  output logic [519:0]        st_data
);

  logic live;

  assign live = rst_n & !reset_q;

  // The column stands on the west edge, and stall and rst_n enter on the
  // east edge, about 400 um away. A clock gate's enable is due before the
  // clock edge at the gate, which comes about 100 ps before the
  // registers', so neither pin drives a gate's enable here: each register
  // takes them at its D input instead, with the same outcome.

  // Load register, written by a load in an unstalled cycle
  logic [519:0] load_q;
  logic         load_clk;

  vpu_clock_gate u_gate_load (
    .clk      (clk),
    .enable   (ld_valid),
    .scan_en  (scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (!stall) begin
      load_q <= ld_data;
    end
  end

  assign ld_mant = load_q[LANES*32-1:0];
  assign d_load_exp = load_q[519:512];

  // Store register, written by a store in M1 in an unstalled cycle out of
  // reset. A store in M1 during reset is dropped and leaves st_data as it
  // was.
  logic store_clk;

  vpu_clock_gate u_gate_store (
    .clk      (clk),
    .enable   (m1_store & !reset_q),
    .scan_en  (scan_en),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (rst_n && !stall) begin
      st_data <= {m1_store_exp, st_mant};
    end
  end

  // st_valid clears under reset even in a stall. It is a single register,
  // so it takes its enable at its D input.
  always_ff @(posedge clk) begin
    if (!live || !stall) begin
      st_valid <= m1_store & live;
    end
  end

endmodule
