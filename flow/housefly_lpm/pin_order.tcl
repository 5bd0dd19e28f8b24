# PIN ORDER
# One row for each group of ports: the edge, where the group starts and ends along that edge in um
# (from the south end of the west and east edges, from the west end of the north and south edges),
# the layers it takes, and its ports in order from the start. A bus is laid out from bit 0.
# The positions are expressions of die_width, die_height and engine_centre, the middle of the
# region east of the root column. Pins of one row take the free slots of its layers in turn, spread
# evenly over the row.

# Pin pitch on each layer: two tracks on M4 and M5, three on M6 and M7.
set pin_pitch {M4 0.096 M5 0.096 M6 0.192 M7 0.192}

set pin_rows {
    {west  {0.10 * $die_height} {0.14 * $die_height} {M4 M6} {scan_in[*] scan_out[*]}}
    {west  {0.18 * $die_height} {0.30 * $die_height} {M4 M6} {lkp_valid lkp_ready lkp_family lkp_tag[*] lkp_addr[*]}}
    {west  {0.335 * $die_height} {0.615 * $die_height} {M4 M6} {pt_in_ctrl[*] pt_in_data[*]}}
    {west  {0.63 * $die_height} {0.65 * $die_height} {M4 M6} {scan_en rst_core_n clk_core}}
    {west  {0.86 * $die_height} {0.94 * $die_height} {M4 M6} {clk_cfg rst_cfg_n cfg_req cfg_write cfg_ack cfg_addr[*] cfg_wdata[*] cfg_rdata[*]}}

    {east  {0.335 * $die_height} {0.615 * $die_height} {M4 M6} {pt_out_ctrl[*] pt_out_data[*]}}
    {east  {0.635 * $die_height} {0.665 * $die_height} {M4 M6} {res_valid res_ready res_tag[*] res_index[*]}}

    {north {$engine_centre - 38} {$engine_centre} {M5 M7} {ch0_req_valid ch0_req_ready ch0_req_tag[*] ch0_req_addr[*] ch0_rsp_valid ch0_rsp_ready ch0_rsp_tag[*] ch0_rsp_data[*]}}
    {north {$engine_centre} {$engine_centre + 38} {M5 M7} {ch1_rsp_data[*] ch1_rsp_tag[*] ch1_rsp_valid ch1_rsp_ready ch1_req_valid ch1_req_ready ch1_req_tag[*] ch1_req_addr[*]}}
    {south {$engine_centre - 38} {$engine_centre} {M5 M7} {ch2_req_valid ch2_req_ready ch2_req_tag[*] ch2_req_addr[*] ch2_rsp_valid ch2_rsp_ready ch2_rsp_tag[*] ch2_rsp_data[*]}}
    {south {$engine_centre} {$engine_centre + 38} {M5 M7} {ch3_rsp_data[*] ch3_rsp_tag[*] ch3_rsp_valid ch3_rsp_ready ch3_req_valid ch3_req_ready ch3_req_tag[*] ch3_req_addr[*]}}
}
