// Bank of an accumulator update
module vca_acc_bank_select (
  input  logic [4:0] contact,
  input  logic [3:0] column,
  output logic [1:0] bank
);

  // Revision B turns this into contact[1:0] ^ column[1:0].
  assign bank = contact[1:0];

endmodule
