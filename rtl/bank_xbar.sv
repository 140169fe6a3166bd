// ----------------------------------------------------------------------------
// bank_xbar.sv : owner select between requesters and page banks
// ----------------------------------------------------------------------------

module bank_xbar
  import nb_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic [NUM_SLOTS-1:0]          own_hw,
  input  logic [NUM_SLOTS-1:0]          own_hr,
  input  logic [NUM_SLOTS-1:0]          own_ca,
  input  logic [NUM_SLOTS-1:0]          own_cb,

  input  logic                          hw_req,
  input  slot_t                         hw_slot,
  input  logic [7:0]                    hw_addr,
  input  logic [63:0]                   hw_wdata,

  input  logic                          hr_req,
  input  slot_t                         hr_slot,
  input  logic [7:0]                    hr_addr,
  output logic                          hr_rvalid,
  output logic [63:0]                   hr_rdata,

  input  logic                          ca_req,
  input  logic                          ca_write,
  input  slot_t                         ca_slot,
  input  logic [7:0]                    ca_addr,
  input  logic [63:0]                   ca_wdata,
  output logic                          ca_rvalid,
  output logic [63:0]                   ca_rdata,

  input  logic                          cb_req,
  input  logic                          cb_write,
  input  slot_t                         cb_slot,
  input  logic [7:0]                    cb_addr,
  input  logic [63:0]                   cb_wdata,
  output logic                          cb_rvalid,
  output logic [63:0]                   cb_rdata,

  output logic [NUM_SLOTS-1:0]          bank_en,
  output logic [NUM_SLOTS-1:0]          bank_write,
  output logic [NUM_SLOTS-1:0][7:0]     bank_addr,
  output logic [NUM_SLOTS-1:0][63:0]    bank_wdata,
  input  logic [NUM_SLOTS-1:0]          bank_rvalid,
  input  logic [NUM_SLOTS-1:0][63:0]    bank_rdata
);

  // --------------------------------------------------------------------------
  // Write side, per bank
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_bank
    logic hit_hw;
    logic hit_hr;
    logic hit_ca;
    logic hit_cb;

    assign hit_hw = hw_req && hw_slot == slot_t'(s) && own_hw[s];
    assign hit_hr = hr_req && hr_slot == slot_t'(s) && own_hr[s];
    assign hit_ca = ca_req && ca_slot == slot_t'(s) && own_ca[s];
    assign hit_cb = cb_req && cb_slot == slot_t'(s) && own_cb[s];

    assign bank_en[s]    = hit_hw || hit_hr || hit_ca || hit_cb;
    assign bank_write[s] = own_hw[s] || (own_ca[s] && ca_write) || (own_cb[s] && cb_write);

    assign bank_addr[s] = ({8{own_hw[s]}} & hw_addr)
                        | ({8{own_hr[s]}} & hr_addr)
                        | ({8{own_ca[s]}} & ca_addr)
                        | ({8{own_cb[s]}} & cb_addr);

    assign bank_wdata[s] = ({64{own_hw[s]}} & hw_wdata)
                         | ({64{own_ca[s]}} & ca_wdata)
                         | ({64{own_cb[s]}} & cb_wdata);
  end

  // --------------------------------------------------------------------------
  // Read side, per requester
  // --------------------------------------------------------------------------

  logic [NUM_SLOTS-1:0] return_hr;
  logic [NUM_SLOTS-1:0] return_ca;
  logic [NUM_SLOTS-1:0] return_cb;

  assign return_hr = bank_rvalid & own_hr;
  assign return_ca = bank_rvalid & own_ca;
  assign return_cb = bank_rvalid & own_cb;

  always_comb begin
    hr_rdata = '0;
    ca_rdata = '0;
    cb_rdata = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      hr_rdata = hr_rdata | ({64{return_hr[s]}} & bank_rdata[s]);
      ca_rdata = ca_rdata | ({64{return_ca[s]}} & bank_rdata[s]);
      cb_rdata = cb_rdata | ({64{return_cb[s]}} & bank_rdata[s]);
    end
  end

  assign hr_rvalid = |return_hr;
  assign ca_rvalid = |return_ca;
  assign cb_rvalid = |return_cb;

  // --------------------------------------------------------------------------
  // Ownership checks
  // --------------------------------------------------------------------------

  host_write_owns_slot: assert property (@(posedge core_clk) disable iff (!rst_n)
    !hw_req || (hw_slot < slot_t'(NUM_SLOTS) && own_hw[hw_slot]));
  host_read_owns_slot: assert property (@(posedge core_clk) disable iff (!rst_n)
    !hr_req || (hr_slot < slot_t'(NUM_SLOTS) && own_hr[hr_slot]));
  channel_a_owns_slot: assert property (@(posedge core_clk) disable iff (!rst_n)
    !ca_req || (ca_slot < slot_t'(NUM_SLOTS) && own_ca[ca_slot]));
  channel_b_owns_slot: assert property (@(posedge core_clk) disable iff (!rst_n)
    !cb_req || (cb_slot < slot_t'(NUM_SLOTS) && own_cb[cb_slot]));

  // One request per cycle per requester gives one returned word per cycle.
  one_word_returned: assert property (@(posedge core_clk) disable iff (!rst_n)
    (return_hr & (return_hr - 1'b1)) == '0
    && (return_ca & (return_ca - 1'b1)) == '0
    && (return_cb & (return_cb - 1'b1)) == '0);

endmodule
