// Contact ID of a drained entry from its bank and word
module vca_acc_contact_rebuild (
  input  logic [1:0] bank,
  input  logic [6:0] word,
  output logic [4:0] contact
);

  // Revision B turns the low bits into bank ^ word[4:3].
  assign contact = {word[2:0], bank};

endmodule
