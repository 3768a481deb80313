// Byte rotator

module lane_byte_rotate (
  input  logic [255:0] data,
  input  logic [4:0]   amount,
  output logic [255:0] rotated
);

  // Byte k of the result is byte (k + amount) mod 32 of the data
  assign rotated = 256'({data, data} >> (8 * amount));

endmodule
