module mutant_map_read #(
  parameter int STABILIZERS = 768
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        rec_valid,
  input  logic [15:0] rec_data,
  input  logic        lane_enable,
  input  logic [1:0]  type_enable,
  input  logic [4:0]  round_tag,
  input  logic [1:0]  slot_open,
  input  logic [1:0]  slot_lane_enable,
  input  logic [1:0]  slot_clear,
  input  logic        map_valid,
  input  logic        map_write,
  input  logic [5:0]  map_address,
  input  logic [27:0] map_wdata
);
  logic map_done_o, count_valid_o, count_slot_o, count_error_o, far_valid_o, write_valid_o, write_slot_o;
  logic map_done_m, count_valid_m, count_slot_m, count_error_m, far_valid_m, write_valid_m, write_slot_m;
  logic drop_parity_o, drop_stray_o, drop_overrun_o, drop_next_o, drop_late_o, drop_duplicate_o;
  logic drop_parity_m, drop_stray_m, drop_overrun_m, drop_next_m, drop_late_m, drop_duplicate_m;
  logic [27:0] map_rdata_o, map_rdata_m;
  logic [2:0] count_feedline_o, count_feedline_m;
  logic [4:0] far_tag_o, far_tag_m;
  logic [9:0] write_index_o, write_index_m;
  logic [1:0] write_code_o, write_code_m;

  // scan_en is held low, as the sign-off holds it for simulation and mutants, because the scan chains come only
  // with the layout
  map_lookup #(.STABILIZERS(STABILIZERS)) u_o (.clock, .reset_n, .scan_en(1'b0), .rec_valid, .rec_data, .lane_enable, .type_enable, .round_tag,
    .slot_open, .slot_lane_enable, .slot_clear, .map_valid, .map_write, .map_address, .map_wdata,
    .map_rdata(map_rdata_o), .map_done(map_done_o), .count_valid(count_valid_o), .count_slot(count_slot_o),
    .count_feedline(count_feedline_o), .count_error(count_error_o), .far_valid(far_valid_o), .far_tag(far_tag_o),
    .drop_parity(drop_parity_o), .drop_stray(drop_stray_o), .drop_overrun(drop_overrun_o), .drop_next(drop_next_o),
    .drop_late(drop_late_o), .drop_duplicate(drop_duplicate_o), .write_valid(write_valid_o),
    .write_slot(write_slot_o), .write_index(write_index_o), .write_code(write_code_o));
  map_lookup_mutant #(.STABILIZERS(STABILIZERS)) u_m (.clock, .reset_n, .scan_en(1'b0), .rec_valid, .rec_data, .lane_enable, .type_enable,
    .round_tag, .slot_open, .slot_lane_enable, .slot_clear, .map_valid, .map_write, .map_address, .map_wdata,
    .map_rdata(map_rdata_m), .map_done(map_done_m), .count_valid(count_valid_m), .count_slot(count_slot_m),
    .count_feedline(count_feedline_m), .count_error(count_error_m), .far_valid(far_valid_m), .far_tag(far_tag_m),
    .drop_parity(drop_parity_m), .drop_stray(drop_stray_m), .drop_overrun(drop_overrun_m), .drop_next(drop_next_m),
    .drop_late(drop_late_m), .drop_duplicate(drop_duplicate_m), .write_valid(write_valid_m),
    .write_slot(write_slot_m), .write_index(write_index_m), .write_code(write_code_m));

  // map_rdata goes only to reg_block, which takes it into the read data for a map access to a disabled lane. the
  // register port starts one access at a time and holds its address, so such an access completes on map_done alone
  // once a core reset lasts three cycles or more. a shorter one, below the specification's minimum, lets a blocked
  // history read complete it, and the mutant can then change the read data. UNGUARDED drops the map_done condition
  // to show that the proof can fail
  always_comb begin
    assert (map_done_o == map_done_m && count_valid_o == count_valid_m && count_slot_o == count_slot_m &&
            count_feedline_o == count_feedline_m && count_error_o == count_error_m && far_valid_o == far_valid_m &&
            far_tag_o == far_tag_m && drop_parity_o == drop_parity_m && drop_stray_o == drop_stray_m &&
            drop_overrun_o == drop_overrun_m && drop_next_o == drop_next_m && drop_late_o == drop_late_m &&
            drop_duplicate_o == drop_duplicate_m && write_valid_o == write_valid_m && write_slot_o == write_slot_m &&
            write_index_o == write_index_m && write_code_o == write_code_m);
`ifdef UNGUARDED
    assert (map_rdata_o == map_rdata_m);
`else
    assert (!map_done_o || map_rdata_o == map_rdata_m);
`endif
  end
endmodule
