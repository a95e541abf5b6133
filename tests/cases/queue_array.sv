// Under Verilator 5.046 an element of a fixed array of 40 queues, indexed by a variable, keeps only its last push.
module queue_array;

  localparam int COLUMNS = 40;

`ifdef FIXED_ARRAY
  int rows[COLUMNS][$];
`else
  int rows[int][$];
`endif

  task automatic add_row(int column, int row);
    rows[column].push_back(row);
  endtask

  initial begin
    add_row(3, 10);
    add_row(3, 11);
    add_row(3, 12);
    if (rows[3].size() != 3 || rows[3][0] != 10 || rows[3][2] != 12) begin
      $display("FAIL queue_array: column 3 holds %0d rows, expected 3", rows[3].size());
      $fatal(1);
    end
    $display("PASS queue_array: column 3 holds rows 10, 11 and 12");
    $finish(0);
  end

endmodule
