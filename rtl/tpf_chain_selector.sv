// Next-stream selector: the qualifying way of higher confidence, way 0 on a tie
module tpf_chain_selector (
  input  logic [1:0]       valid,
  input  logic [1:0][13:0] pred,
  input  logic [1:0][1:0]  conf,
  input  logic [13:0]      want_pred,
  input  logic [1:0]       conf_min,
  output logic             hit,
  output logic             way
);

  logic [1:0] qualifies;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      qualifies[w] = valid[w] && (pred[w] == want_pred) && (conf[w] >= conf_min);
    end
  end

  assign hit = qualifies[0] || qualifies[1];
  assign way = qualifies[1] && (!qualifies[0] || (conf[1] > conf[0]));

endmodule
