// Revision B stall terms

// A skipped word in L5 leaves no descriptor, so only the output, a held word
// and the descriptor buffer's room can stop it. The routed lane's advance is
// the product of a term that holds the descriptor bound and one that holds
// the output and the held word, and each term takes a select on the early
// skip flag. Where the advance is a NOR of the inverted terms, the terms
// are read and driven inverted, so that the mapper keeps inverters off the
// advance.
module revision_b_stall #(
  parameter logic INVERTED_TERMS = 1'b0
) (
  input  logic       l5_skip,
  input  logic       stop_term,
  input  logic       ready_term,
  input  logic       pay_valid,
  input  logic       pay_ready,
  input  logic       hold,
  input  logic       push0,
  input  logic       push1,
  input  logic [2:0] descriptor_count,
  output logic       stop_term_new,
  output logic       ready_term_new
);

  // Room for the pushes of this cycle
  logic room;
  assign room = 4'(descriptor_count) + 4'(push0) + 4'(push1) <= 4'd4;

  assign stop_term_new = l5_skip ? room ^ INVERTED_TERMS : stop_term;
  assign ready_term_new = l5_skip ? ((!pay_valid || pay_ready) && !hold) ^ INVERTED_TERMS : ready_term;

endmodule
