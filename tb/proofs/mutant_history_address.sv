module mutant_history_address #(
  parameter int STABILIZERS = 768
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         xoff,
  input  logic         close_valid,
  input  logic         close_slot,
  input  logic [23:0]  close_count,
  input  logic [63:0]  close_mask,
  input  logic [31:0]  row_event,
  input  logic [31:0]  row_leak
);
  logic send_start_o, send_done_o, read_valid_o, read_slot_o, flit_valid_o, hist_write_o, hist_sram_o;
  logic send_start_m, send_done_m, read_valid_m, read_slot_m, flit_valid_m, hist_write_m, hist_sram_m;
  logic [4:0] read_row_o, read_row_m;
  logic [31:0] flit_o, flit_m;
  logic [7:0] hist_addr_o, hist_addr_m;
  logic [127:0] hist_data_o, hist_data_m;

  // scan_en is held low, as the sign-off holds it for simulation and mutants, because the scan chains come only
  // with the layout
  event_packer #(.STABILIZERS(STABILIZERS)) u_o (.clock, .reset_n, .scan_en(1'b0), .xoff, .close_valid, .close_slot, .close_count, .close_mask,
    .send_start(send_start_o), .send_done(send_done_o), .read_valid(read_valid_o), .read_slot(read_slot_o),
    .read_row(read_row_o), .row_event, .row_leak, .flit_valid(flit_valid_o), .flit(flit_o),
    .hist_write(hist_write_o), .hist_sram(hist_sram_o), .hist_addr(hist_addr_o), .hist_data(hist_data_o));
  event_packer_mutant #(.STABILIZERS(STABILIZERS)) u_m (.clock, .reset_n, .scan_en(1'b0), .xoff, .close_valid, .close_slot, .close_count,
    .close_mask, .send_start(send_start_m), .send_done(send_done_m), .read_valid(read_valid_m),
    .read_slot(read_slot_m), .read_row(read_row_m), .row_event, .row_leak, .flit_valid(flit_valid_m), .flit(flit_m),
    .hist_write(hist_write_m), .hist_sram(hist_sram_m), .hist_addr(hist_addr_m), .hist_data(hist_data_m));

  // the history block reads hist_sram and hist_addr only while hist_write is high. UNGUARDED drops that condition
  // to show that the proof can fail
  always_comb begin
    assert (send_start_o == send_start_m && send_done_o == send_done_m && read_valid_o == read_valid_m &&
            read_slot_o == read_slot_m && read_row_o == read_row_m && flit_valid_o == flit_valid_m &&
            flit_o == flit_m && hist_write_o == hist_write_m && hist_data_o == hist_data_m);
`ifdef UNGUARDED
    assert (hist_sram_o == hist_sram_m && hist_addr_o == hist_addr_m);
`else
    assert (!hist_write_o || (hist_sram_o == hist_sram_m && hist_addr_o == hist_addr_m));
`endif
  end
endmodule
