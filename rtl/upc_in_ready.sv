// Row input readiness pin

module upc_in_ready
  import upc_pkg::*;
(
  input  logic                  in_valid,
  input  logic [TOKEN_BITS-1:0] in_token,
  input  logic [CHUNK_BITS-1:0] in_chunk,
  input  logic                  ready,
  input  logic                  word_armed,
  input  logic [TOKEN_BITS-1:0] word_token,
  input  logic [CHUNK_BITS-1:0] word_chunk,
  input  logic                  bank_armed,
  input  logic [CHUNK_BITS-1:0] bank_chunk,
  input  logic [TOKEN_BITS:0]   token_limit,
  output logic                  in_ready
);

  logic clear;

  assign clear = !(word_armed && (in_token == word_token) && (in_chunk == word_chunk))
              && !(bank_armed && (in_chunk == bank_chunk))
              && ({1'b0, in_token} < token_limit);
  assign in_ready = ready && (!in_valid || clear);

endmodule
