// Response crossbar, one bank response a port a cycle
module rsp_xbar
  import tonlesap_pkg::*;
(
  input  logic      [BANKS-1:0][ENGINES-1:0] bank_rsp_ports,
  input  logic      [BANKS-1:0] bank_rsp_has_data,
  input  response_t [BANKS-1:0] bank_rsp,

  output logic      [ENGINES-1:0] port_rsp_valid,
  output response_t [ENGINES-1:0] port_rsp,
  output logic      [ENGINES-1:0] port_credit_return
);

  // The selection is left unregistered because the port's response queue is the
  // register of the return stage. A register here would make a hit take 7 cycles.
  // Each bank registers its response's port one-hot, so no port decodes it here.
  always_comb begin
    logic selected;
    port_rsp_valid = '0;
    port_rsp = '0;
    port_credit_return = '0;
    for (int p = 0; p < ENGINES; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        selected = bank_rsp_ports[b][p];
        port_rsp_valid[p] = port_rsp_valid[p] | (selected && bank_rsp_has_data[b]);
        port_credit_return[p] = port_credit_return[p] | (selected && !bank_rsp_has_data[b]);
        port_rsp[p] = port_rsp[p] | ((selected && bank_rsp_has_data[b]) ? bank_rsp[b] : '0);
      end
    end
  end

endmodule
