// ---------------------------------------------------------------------------
// ddp_corner_buffer.sv  Corner-turn buffer, column read walk
// ---------------------------------------------------------------------------

module ddp_corner_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Write port from the burst writer
  input  logic        write_enable,
  input  logic [7:0]  write_select,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,

  // Read schedule
  input  logic        read_request,
  output logic        read_last,

  // Column stream to the steering rotator
  output logic        col_valid,
  output logic        col_start,
  output logic [15:0] col_i,
  output logic [15:0] col_q,

  // Beam metadata ports
  output logic        beam_meta_valid,
  output logic [6:0]  beam_meta_column,
  output logic        beam_meta_first,
  output logic        beam_meta_last
);

  // Read walk {m, n}, column order
  logic [12:0] read_count;
  logic [6:0]  read_column;
  logic [5:0]  read_pulse;
  logic        column_start;

  assign read_column = read_count[12:6];
  assign read_pulse = read_count[5:0];
  assign column_start = read_request & (read_pulse == 6'd0);
  assign read_last = &read_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
    end else if (read_request) begin
      read_count <= read_count + 13'd1;
    end
  end

  // Read issue registers (cycle c)
  logic       read_issue;
  logic [7:0] read_select;
  logic [9:0] read_address;
  logic       read_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issue   <= 1'b0;
      read_select  <= '0;
      read_address <= '0;
      read_start   <= 1'b0;
    end else begin
      read_issue   <= read_request;
      read_select  <= read_request ? 8'(1 << read_pulse[5:3]) : 8'd0;
      read_address <= {read_pulse[2:0], read_column};
      read_start   <= column_start;
    end
  end

  // Metadata leaves with the read address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_meta_valid  <= 1'b0;
      beam_meta_column <= '0;
      beam_meta_first  <= 1'b0;
      beam_meta_last   <= 1'b0;
    end else begin
      beam_meta_valid  <= column_start;
      beam_meta_column <= column_start ? read_column : 7'd0;
      beam_meta_first  <= column_start & (read_column == 7'd0);
      beam_meta_last   <= column_start & (&read_column);
    end
  end

  // Banks
  logic [9:0]  bank_address;
  logic [31:0] bank_read_data [8];

  // Reads and writes never share a cycle, so the bank enables stay one-hot
  assign bank_address = read_issue ? read_address : write_address;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    ddp_sram_1024x32 u_sram (
      .clk        (clk),
      .enable     (read_select[bank] | write_select[bank]),
      .write      (write_enable),
      .address    (bank_address),
      .write_data (write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // Capture enables (cycle c+1)
  logic [7:0] capture_enable;
  logic       capture_valid;
  logic       capture_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= '0;
      capture_valid  <= 1'b0;
      capture_start  <= 1'b0;
    end else begin
      capture_enable <= read_select;
      capture_valid  <= read_issue;
      capture_start  <= read_start;
    end
  end

  // The capture registers sit at the bank pins, each on its own gate
  logic [31:0] capture_data [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_capture
    logic        capture_clk;
    logic [31:0] capture;

    ddp_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (capture_enable[bank]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= bank_read_data[bank];
    end

    assign capture_data[bank] = capture;
  end

  // Merge select (cycle c+2)
  logic [7:0]  merge_select;
  logic        merge_valid;
  logic        merge_start;
  logic [31:0] merged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_select <= '0;
      merge_valid  <= 1'b0;
      merge_start  <= 1'b0;
    end else begin
      merge_select <= capture_enable;
      merge_valid  <= capture_valid;
      merge_start  <= capture_start;
    end
  end

  always_comb begin
    merged = '0;
    for (int bank = 0; bank < 8; bank++) begin
      merged = merged | (capture_data[bank] & {32{merge_select[bank]}});
    end
  end

  // Merge register, column output in cycle c+3
  logic [31:0] merge_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid  <= 1'b0;
      col_start  <= 1'b0;
      merge_data <= '0;
    end else begin
      col_valid  <= merge_valid;
      col_start  <= merge_start;
      merge_data <= merged;
    end
  end

  assign col_i = merge_data[31:16];
  assign col_q = merge_data[15:0];

endmodule
