// ============================================================================
// atc_slice_unlinked.v
// Slice netlist with a cell of an unread library
// ============================================================================

// Deliberate test input for flat_timing.py. The ports are those of the routed
// slice, and its one cell is of the kit's SRAM flavour, whose Liberty the
// flow never reads, so the link must fail on it.
module atc_slice (cfg_enable,
    cfg_merge,
    core_clk,
    fill_credit,
    fill_valid,
    inv_done,
    inv_valid,
    miss_credit,
    miss_valid,
    req_credit,
    req_valid,
    rsp_credit,
    rsp_valid,
    rst_n,
    scan_en,
    test_mode,
    cnt_sel,
    cnt_value,
    fill_data,
    inv_data,
    miss_data,
    req_data,
    rsp_data,
    scan_in,
    scan_out);
 input cfg_enable;
 input cfg_merge;
 input core_clk;
 output fill_credit;
 input fill_valid;
 output inv_done;
 input inv_valid;
 input miss_credit;
 output miss_valid;
 output req_credit;
 input req_valid;
 input rsp_credit;
 output rsp_valid;
 input rst_n;
 input scan_en;
 input test_mode;
 input [2:0] cnt_sel;
 output [31:0] cnt_value;
 input [126:0] fill_data;
 input [77:0] inv_data;
 output [82:0] miss_data;
 input [82:0] req_data;
 output [58:0] rsp_data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 BUFx2_ASAP7_75t_SRAM u_response (.A(req_valid),
    .Y(rsp_valid));
endmodule
