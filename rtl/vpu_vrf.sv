// Register file slice of one lane: one 32-bit entry per vector register, three
// read ports and two write ports. Each entry has its own clock gate, opened by
// its write enable. The load wins over a packed result on the same entry.
module vpu_vrf (
  input  logic        clk,
  input  logic        reset,
  input  logic        stall,
  input  logic        release_held,
  input  logic        scan_en,
  input  logic [4:0]  va_index,
  input  logic [4:0]  vb_index,
  input  logic [4:0]  vs_index,
  output logic [31:0] va_data,
  output logic [31:0] vb_data,
  output logic [31:0] vs_data,
  input  logic        load_write,
  input  logic [4:0]  load_index,
  input  logic [31:0] load_data,
  input  logic        result_write,
  input  logic [4:0]  result_index,
  input  logic [31:0] result_data
);

  localparam int ENTRIES = vpu_pkg::VRF_ENTRIES;
  localparam int INDEX_WIDTH = vpu_pkg::REG_INDEX_WIDTH;

  logic [31:0] entry [ENTRIES];

  // entries and their write ports
  // Indices at or above ENTRIES match no entry, so they neither write nor
  // read anything.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic load_hit;
    logic result_hit;
    logic write_enable;
    logic entry_clk;
    logic [31:0] stored;

    assign load_hit = load_write & (load_index == INDEX_WIDTH'(index));
    assign result_hit = result_write & (result_index == INDEX_WIDTH'(index));
    assign write_enable = (load_hit | result_hit) & (reset ? release_held : !stall);

    vpu_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (write_enable),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= load_hit ? load_data : result_data;
    end

    assign entry[index] = stored;
  end

  // read ports
  always_comb begin
    va_data = '0;
    vb_data = '0;
    vs_data = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      va_data = va_data | (entry[index] & {32{va_index == INDEX_WIDTH'(index)}});
      vb_data = vb_data | (entry[index] & {32{vb_index == INDEX_WIDTH'(index)}});
      vs_data = vs_data | (entry[index] & {32{vs_index == INDEX_WIDTH'(index)}});
    end
  end

endmodule
