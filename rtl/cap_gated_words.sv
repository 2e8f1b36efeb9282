// ---------------------------------------------------------------------
// cap_gated_words.sv
// Register words written one at a time through gates
// ---------------------------------------------------------------------

module cap_gated_words #(
  parameter int WORDS = 4,
  parameter int WIDTH = 32,
  parameter int INDEX_BITS = $clog2(WORDS)
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        write,
  input  logic [INDEX_BITS-1:0]       write_index,
  input  logic [WIDTH-1:0]            write_data,
  output logic [WORDS-1:0][WIDTH-1:0] words
);

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic             word_load;
    logic             word_clk;
    logic [WIDTH-1:0] entry;

    assign word_load = write && (write_index == INDEX_BITS'(word));

    cap_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_load),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      entry <= write_data;
    end

    assign words[word] = entry;
  end

endmodule
