// Section scatter buffer: 256 FP32 rows, two to a word, with a priority read port for the server.
module lu_section_buffer (
  input  logic        clk,
  input  logic        read_valid,
  input  logic [7:0]  read_row,
  input  logic        srv_valid,
  input  logic [7:0]  srv_row,
  output logic [31:0] read_data,
  output logic [63:0] read_word,
  input  logic        write_valid,
  input  logic [7:0]  write_row,
  input  logic [31:0] write_value,
  input  logic        word_valid,
  input  logic [6:0]  word_index,
  input  logic [63:0] word_data
);

  // READ PORT
  // The server wins the port. Data of either read comes one cycle later, as a row and as
  // the whole word.
  logic [7:0] row;
  logic upper_half;

  assign row = srv_valid ? srv_row : read_row;

  always_ff @(posedge clk) begin
    upper_half <= row[0];
  end

  assign read_data = upper_half ? read_word[63:32] : read_word[31:0];

  // WRITE PORT
  // A row write goes through the bit mask. A word write never meets a row write.
  logic [6:0] write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  always_comb begin
    if (word_valid) begin
      write_address = word_index;
      write_data = word_data;
      write_mask = {64{1'b1}};
    end else begin
      write_address = write_row[7:1];
      write_data = {write_value, write_value};
      write_mask = write_row[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  lu_sram_section u_sram (
    .clk           (clk),
    .read_enable   (srv_valid | read_valid),
    .read_address  (row[7:1]),
    .read_data     (read_word),
    .write_enable  (write_valid | word_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

endmodule
