// Prints check bits from the package encoders for the model cross-check
module ecc_vectors_tb;
  import ssf_pkg::*;

  localparam int RANDOM_WORDS = 300;

  logic [63:0] state;

  function automatic logic [63:0] next_state(input logic [63:0] value);
    logic [63:0] mixed;
    mixed = value ^ (value << 13);
    mixed = mixed ^ (mixed >> 7);
    mixed = mixed ^ (mixed << 17);
    return mixed;
  endfunction

  task automatic print_all(input logic [63:0] word);
    $display("entry %h %h", word[ENTRY_W-1:0], entry_encode(word[ENTRY_W-1:0]));
    $display("way %h %h %h", word[0], word[TAG_W:1], way_encode(word[0], word[TAG_W:1]));
    $display("walk %h %h", word[WC_DATA_W-1:0], walk_row_encode(word[WC_DATA_W-1:0]));
  endtask

  initial begin
    state = 64'h9e37_79b9_7f4a_7c15;

    // corner words
    print_all(64'd0);
    print_all(~64'd0);
    for (int j = 0; j < 64; j++) begin
      print_all(64'd1 << j);
    end

    // random words
    for (int i = 0; i < RANDOM_WORDS; i++) begin
      state = next_state(state);
      print_all(state);
    end
    $display("done");
    $finish;
  end
endmodule
