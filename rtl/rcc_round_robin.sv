// Round-robin choice of one requester, searching upwards from a pointer.
module rcc_round_robin #(
  parameter int WIDTH = 128,
  parameter int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       request,
  input  logic [INDEX_WIDTH-1:0] pointer,
  output logic                   found,
  output logic [INDEX_WIDTH-1:0] index
);

  logic [WIDTH-1:0]       upper_request;
  logic                   upper_found;
  logic [INDEX_WIDTH-1:0] upper_index;
  logic [INDEX_WIDTH-1:0] any_index;

  // REQUESTS AT OR ABOVE THE POINTER
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      upper_request[i] = request[i] & (INDEX_WIDTH'(i) >= pointer);
    end
  end

  rcc_find_first #(
    .WIDTH       (WIDTH),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_upper (
    .request (upper_request),
    .found   (upper_found),
    .index   (upper_index)
  );

  rcc_find_first #(
    .WIDTH       (WIDTH),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_any (
    .request (request),
    .found   (found),
    .index   (any_index)
  );

  assign index = upper_found ? upper_index : any_index;

endmodule
