module saturate_reader (
  input  logic [34:0] value,
  input  logic [22:0] step,
  input  logic [16:0] quotient,
  output logic        sign,
  output logic        inside_test
);

  function automatic logic [31:0] saturate(input logic [34:0] value);
    if (value[34:31] == {4{value[34]}}) begin
      return value[31:0];
    end else begin
      return value[34] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
  endfunction

  logic [31:0] stored;
  logic [16:0] parameter_t;
  logic [31:0] first_low;
  logic [30:0] first_high;
  logic        first_negative;
  logic [41:0] test_first;

  assign stored = saturate(value);
  assign sign = stored[31];
  assign parameter_t = (quotient[16] && (quotient[15:0] != '0)) ? 17'h10000 : quotient;
  assign first_low = 32'($signed(step)) * 32'($signed({1'b0, parameter_t[8:0]}));
  assign first_high = 31'($signed(step)) * 31'($signed({1'b0, parameter_t[16:9]}));
  assign first_negative = step[22];
  assign test_first = 42'($signed({stored, 5'd0, first_negative, 2'd0}))
                    + 42'($signed(first_low))
                    + (42'($signed(first_high)) <<< 9)
                    + 42'({step ^ {23{first_negative}}, 2'd0});
  assign inside_test = !test_first[41];

endmodule
