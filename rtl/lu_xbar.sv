// Request and response crossbars between the eight column units.
module lu_xbar
  import lu_pkg::UNITS, lu_pkg::request_t, lu_pkg::response_t;
  import lu_pkg::REQUEST_STATION_CREDITS, lu_pkg::SERVER_FIFO_CREDITS, lu_pkg::RESPONSE_STATION_CREDITS;
#(
  localparam int REQUEST_WIDTH = $bits(request_t),
  localparam int RESPONSE_WIDTH = $bits(response_t)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // REQUESTS FROM THE REQUESTERS
  input  logic [UNITS-1:0]                    req_out_valid,
  input  logic [UNITS-1:0][REQUEST_WIDTH-1:0] req_out_data,
  output logic [UNITS-1:0]                    req_out_credit,

  // REQUESTS TO THE SERVERS
  output logic [UNITS-1:0]                    req_in_valid,
  output logic [UNITS-1:0][REQUEST_WIDTH-1:0] req_in_data,
  input  logic [UNITS-1:0]                    req_in_credit,

  // RESPONSES FROM THE SERVERS
  input  logic [UNITS-1:0]                     rsp_out_valid,
  input  logic [UNITS-1:0][RESPONSE_WIDTH-1:0] rsp_out_data,
  output logic [UNITS-1:0]                     rsp_out_credit,

  // RESPONSES TO THE REQUESTERS
  output logic [UNITS-1:0]                     rsp_in_valid,
  output logic [UNITS-1:0][RESPONSE_WIDTH-1:0] rsp_in_data
);

  localparam int UNIT_WIDTH = $clog2(UNITS);
  localparam int REQUESTER_DEPTH = 8;                       // requests a server may owe
  localparam int REQUESTER_COUNT_WIDTH = $clog2(REQUESTER_DEPTH + 1);
  localparam int SERVER_CREDIT_WIDTH = $clog2(SERVER_FIFO_CREDITS + 1);

  function automatic logic [UNIT_WIDTH-1:0] encode(input logic [UNITS-1:0] onehot);
    logic [UNIT_WIDTH-1:0] index;
    index = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (onehot[unit]) begin
        index = index | UNIT_WIDTH'(unit);
      end
    end
    return index;
  endfunction

  // REQUEST INGRESS STATIONS
  logic [UNITS-1:0]                    ingress_valid;
  logic [UNITS-1:0][REQUEST_WIDTH-1:0] ingress_data;
  logic [UNITS-1:0]                    ingress_pop;
  logic [UNITS-1:0][UNITS-1:0]         request_grant;  // [server][requester]

  for (genvar requester = 0; requester < UNITS; requester++) begin : g_request_ingress
    logic [UNITS-1:0] granted_by;

    for (genvar server = 0; server < UNITS; server++) begin : g_column
      assign granted_by[server] = request_grant[server][requester];
    end

    assign ingress_pop[requester] = granted_by != '0;

    lu_fifo #(
      .WIDTH(REQUEST_WIDTH),
      .DEPTH(REQUEST_STATION_CREDITS)
    ) u_station (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (req_out_valid[requester]),
      .push_data (req_out_data[requester]),
      .pop       (ingress_pop[requester]),
      .head_valid(ingress_valid[requester]),
      .head_data (ingress_data[requester]),
      .count     ()
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_out_credit[requester] <= 1'b0;
      end else begin
        req_out_credit[requester] <= ingress_pop[requester];
      end
    end
  end

  // REQUEST EGRESS STATIONS
  logic [UNITS-1:0][UNIT_WIDTH-1:0] owed_requester;
  logic [UNITS-1:0]                  owed_pop;

  for (genvar server = 0; server < UNITS; server++) begin : g_request_egress
    logic [SERVER_CREDIT_WIDTH-1:0]   credits;
    logic [REQUESTER_COUNT_WIDTH-1:0] owed_count;
    logic                             open;
    logic [UNITS-1:0]                 contenders;
    logic                             granted;
    logic [REQUEST_WIDTH-1:0]         selected;
    logic [UNIT_WIDTH-1:0]            granted_requester;

    // A server is open while its request FIFO has room and its requester FIFO can take one more,
    // counting the grant of the last cycle, which is pushed only now.
    assign open = credits != '0
                  && owed_count != REQUESTER_COUNT_WIDTH'(REQUESTER_DEPTH)
                  && !(req_in_valid[server] && owed_count == REQUESTER_COUNT_WIDTH'(REQUESTER_DEPTH - 1));

    for (genvar requester = 0; requester < UNITS; requester++) begin : g_contender
      assign contenders[requester] = open
                                     && ingress_valid[requester]
                                     && ingress_data[requester][REQUEST_WIDTH-1 -: UNIT_WIDTH]
                                        == UNIT_WIDTH'(server);
    end

    lu_round_robin #(
      .REQUESTERS(UNITS)
    ) u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(contenders),
      .grant  (request_grant[server])
    );

    assign granted = request_grant[server] != '0;

    // Crossbar
    always_comb begin
      selected = '0;
      for (int requester = 0; requester < UNITS; requester++) begin
        selected = selected | (ingress_data[requester] & {REQUEST_WIDTH{request_grant[server][requester]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_in_valid[server] <= 1'b0;
      end else begin
        req_in_valid[server] <= granted;
      end
    end

    // The data registers load in every cycle, and hold zero when nothing is granted.
    always_ff @(posedge clk) begin
      req_in_data[server] <= selected;
      granted_requester <= encode(request_grant[server]);
    end

    // Server request FIFO credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= SERVER_CREDIT_WIDTH'(SERVER_FIFO_CREDITS);
      end else begin
        credits <= credits - SERVER_CREDIT_WIDTH'(granted) + SERVER_CREDIT_WIDTH'(req_in_credit[server]);
      end
    end

    // Requesters in grant order, which is the server's answer order. The push waits a cycle to
    // keep it off the grant path. An entry stays until the last response of its request leaves
    // the response station, so the head always names the requester of the station's head.
    lu_fifo #(
      .WIDTH(UNIT_WIDTH),
      .DEPTH(REQUESTER_DEPTH)
    ) u_requesters (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (req_in_valid[server]),
      .push_data (granted_requester),
      .pop       (owed_pop[server]),
      .head_valid(),
      .head_data (owed_requester[server]),
      .count     (owed_count)
    );
  end

  // RESPONSE INGRESS FIFOS
  logic [UNITS-1:0]                     response_valid;
  logic [UNITS-1:0][RESPONSE_WIDTH-1:0] response_data;
  logic [UNITS-1:0]                     response_pop;
  logic [UNITS-1:0][UNITS-1:0]          response_grant;  // [requester][server]

  for (genvar server = 0; server < UNITS; server++) begin : g_response_ingress
    logic [UNITS-1:0] granted_by;

    for (genvar requester = 0; requester < UNITS; requester++) begin : g_column
      assign granted_by[requester] = response_grant[requester][server];
    end

    assign response_pop[server] = granted_by != '0;
    assign owed_pop[server] = response_pop[server] && response_data[server][0];  // last

    // The response data comes straight from the server's SRAM and is registered only here.
    lu_fifo #(
      .WIDTH(RESPONSE_WIDTH),
      .DEPTH(RESPONSE_STATION_CREDITS)
    ) u_station (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (rsp_out_valid[server]),
      .push_data (rsp_out_data[server]),
      .pop       (response_pop[server]),
      .head_valid(response_valid[server]),
      .head_data (response_data[server]),
      .count     ()
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_out_credit[server] <= 1'b0;
      end else begin
        rsp_out_credit[server] <= response_pop[server];
      end
    end
  end

  // RESPONSE EGRESS STATIONS
  for (genvar requester = 0; requester < UNITS; requester++) begin : g_response_egress
    logic [UNITS-1:0]          contenders;
    logic                      granted;
    logic [RESPONSE_WIDTH-1:0] selected;

    for (genvar server = 0; server < UNITS; server++) begin : g_contender
      assign contenders[server] = response_valid[server]
                                  && owed_requester[server] == UNIT_WIDTH'(requester);
    end

    lu_round_robin #(
      .REQUESTERS(UNITS)
    ) u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(contenders),
      .grant  (response_grant[requester])
    );

    assign granted = response_grant[requester] != '0;

    // Crossbar
    always_comb begin
      selected = '0;
      for (int server = 0; server < UNITS; server++) begin
        selected = selected | (response_data[server] & {RESPONSE_WIDTH{response_grant[requester][server]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_in_valid[requester] <= 1'b0;
      end else begin
        rsp_in_valid[requester] <= granted;
      end
    end

    always_ff @(posedge clk) begin
      rsp_in_data[requester] <= selected;
    end
  end

endmodule
