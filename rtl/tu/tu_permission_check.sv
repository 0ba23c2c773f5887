module tu_permission_check (
  input  logic [3:0] perm,
  input  logic       write,
  input  logic       instruction,
  input  logic       privileged,
  output logic       allowed
);

  logic access;

  // perm bits from 0 are read, write, execute and unprivileged
  assign access  = write ? perm[1] : (instruction ? perm[2] : perm[0]);
  assign allowed = access && (privileged || perm[3]);

endmodule
