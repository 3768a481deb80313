// Record length from header bytes

module lane_record_length (
  input  logic [1:0]  protocol,
  input  logic        header_digest,
  input  logic        data_digest,
  input  logic [39:0] field,
  input  logic [7:0]  offset,
  output logic [31:0] record_length,
  output logic [32:0] record_end,
  output logic        framing_error,
  output logic [5:0]  header_target
);

  localparam logic [1:0] PROTOCOL_NVME = 2'd2;
  localparam logic [1:0] PROTOCOL_TLS = 2'd3;

  logic [7:0]  byte3;
  logic [7:0]  byte4;
  logic [7:0]  byte5;
  logic [7:0]  byte6;
  logic [7:0]  byte7;
  logic [15:0] tls_field;
  logic [31:0] nvme_length;
  logic [23:0] data_length;
  logic        data_present;
  logic [22:0] iscsi_quads;
  logic [31:0] iscsi_length;
  logic [32:0] offset_extended;

  assign byte3 = field[7:0];
  assign byte4 = field[15:8];
  assign byte5 = field[23:16];
  assign byte6 = field[31:24];
  assign byte7 = field[39:32];

  // TLS length in bytes 3 and 4
  assign tls_field = {byte3, byte4};

  // NVMe-TCP PLEN, little-endian
  assign nvme_length = {byte7, byte6, byte5, byte4};

  // Count iSCSI in 4-byte units, so that the padding is a carry in
  assign data_length = {byte5, byte6, byte7};
  assign data_present = |data_length;
  assign iscsi_quads = 23'd12
                     + 23'(byte4)
                     + 23'(data_length[23:2])
                     + 23'(|data_length[1:0])
                     + 23'(header_digest)
                     + 23'(data_digest & data_present);
  assign iscsi_length = {7'd0, iscsi_quads, 2'b00};

  // End of the record from the offset of its start, in one sum to keep the
  // locator loop to a single carry chain
  assign offset_extended = {{25{offset[7]}}, offset};

  always_comb begin
    case (protocol)
      PROTOCOL_TLS: record_end = 33'(tls_field) + 33'd5 + offset_extended;
      PROTOCOL_NVME: record_end = 33'(nvme_length) + offset_extended;
      default: begin
        record_end = {8'd0, 23'd12 + 23'(byte4) + 23'(data_length[23:2]) + 23'(|data_length[1:0])
                     + 23'(header_digest) + 23'(data_digest & data_present), 2'b00} + offset_extended;
      end
    endcase
  end

  // Select by protocol
  always_comb begin
    case (protocol)
      PROTOCOL_TLS: begin
        record_length = 32'(tls_field) + 32'd5;
        framing_error = tls_field < 16'd16;
        header_target = 6'd5;
      end
      PROTOCOL_NVME: begin
        record_length = nvme_length;
        framing_error = nvme_length < 32'd24;
        header_target = (nvme_length < 32'd48) ? nvme_length[5:0] : 6'd48;
      end
      default: begin
        record_length = iscsi_length;
        framing_error = 1'b0;
        header_target = 6'd48;
      end
    endcase
  end

endmodule
