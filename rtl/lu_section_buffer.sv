// Section scatter buffer: 256 FP32 rows, two to a word, with a priority read port for the server.
module lu_section_buffer (
  input  logic        clk,
  input  logic        read_valid,
  input  logic [7:0]  read_row,
  input  logic        srv_valid,
  input  logic [7:0]  srv_row,
  output logic [31:0] read_data,
  input  logic        write_valid,
  input  logic [7:0]  write_row,
  input  logic [31:0] write_value
);

  // READ PORT
  // The server wins the port. Data of either read comes one cycle later.
  logic [7:0] row;
  logic upper_half;
  logic [63:0] word;

  assign row = srv_valid ? srv_row : read_row;

  always_ff @(posedge clk) begin
    upper_half <= row[0];
  end

  assign read_data = upper_half ? word[63:32] : word[31:0];

  // WRITE PORT
  // One half of a word is written at a time, through the bit mask.
  logic [63:0] write_mask;

  assign write_mask = write_row[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  lu_sram_section u_sram (
    .clk           (clk),
    .read_enable   (srv_valid | read_valid),
    .read_address  (row[7:1]),
    .read_data     (word),
    .write_enable  (write_valid),
    .write_address (write_row[7:1]),
    .write_data    ({write_value, write_value}),
    .write_mask    (write_mask)
  );

endmodule
