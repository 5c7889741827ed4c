// ---------------------------------------------------------------------------
// ddp_burst_writer.sv  Sample handshake, burst framing, buffer write port
// ---------------------------------------------------------------------------

module ddp_burst_writer (
  input  logic        clk,
  input  logic        rst_n,

  // Sample input
  input  logic        smp_valid,
  input  logic        smp_ready,
  input  logic        smp_first,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,

  // Sequencer
  input  logic        burst_active,
  output logic        sample_last,

  // Buffer write port
  output logic        write_enable,
  output logic [7:0]  write_select,
  output logic [9:0]  write_address,
  output logic [31:0] write_data
);

  logic        accept;
  logic        store;
  logic [12:0] position;
  logic [12:0] store_position;

  // Framing
  assign accept = smp_valid & smp_ready;
  assign store = accept & (smp_first | burst_active);
  assign store_position = smp_first ? 13'd0 : position;
  assign sample_last = &position;

  // Position {n, m} in arrival order, bank n[5:3], address {n[2:0], m}
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position     <= '0;
      write_enable <= 1'b0;
      write_select <= '0;
    end else begin
      write_enable <= store;
      write_select <= store ? 8'(1 << store_position[12:10]) : 8'd0;
      if (store) begin
        position <= store_position + 13'd1;
      end
    end
  end

  // Address and data are only used with write_enable
  always_ff @(posedge clk) begin
    write_address <= store_position[9:0];
    write_data    <= {smp_i, smp_q};
  end

endmodule
