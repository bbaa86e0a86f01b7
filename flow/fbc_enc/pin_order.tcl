# pins on the east edge on M4, spread evenly over its tracks with a gap of four
# pin places between groups, in this order from north to south
set pin_edge east
set pin_layers {M4}
set pin_length 0.24
set pin_group_gap 4

set pin_order {
  {in_valid in_ready in_surf in_line in_data}
  {alloc_req alloc_slots alloc_surf alloc_gnt alloc_ptr alloc_addr alloc_half}
  {wr_valid wr_beat wr_entry wr_credit wr_addr wr_data}
  {hdr_valid hdr_surf hdr_sb hdr_done hdr_data}
  {rsp_valid rsp_entry}
  {sts_open sts_open_surf sts_retire sts_retire_surf sts_retire_half sts_drop sts_drop_surf sts_proto_err}
  {cfg_force_raw}
  {clk rst_n}
  {test_mode scan_en scan_in scan_out}
}
