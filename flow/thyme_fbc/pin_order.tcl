# pin groups in order along their edges
# Each group gives the side that its pins face, the position of that edge, the
# stretch of the edge that the pins share evenly, the layers that alternate pin
# by pin, and the ports in order. A bus pattern takes its bits in index order,
# and a range such as m_axi_wdata[0:109] takes those bits.
#
# Streams 0 and 2 feed the west partitions and enter west of the test pins,
# streams 3 and 1 east of them. W takes the notch's top face with clk and
# rst_n in its middle, where the clock tree starts. AW leaves by the notch's
# west face and B enters by its east face. APB enters on the east edge at the
# channel between the east partitions.
set pin_groups {
  {north {$die_height} {$spine_left + 1.0} {$spine_right - 1.0} {M5 M7} {
    ev0_valid ev0_ready ev0_surf* ev0_line* ev0_data*
    ev2_valid ev2_ready ev2_surf* ev2_line* ev2_data*
    scan_en test_mode scan_in* scan_out*
    ev3_valid ev3_ready ev3_surf* ev3_line* ev3_data*
    ev1_valid ev1_ready ev1_surf* ev1_line* ev1_data*
  }}
  {south {$notch_depth} {$notch_left + 1.0} {$notch_right - 1.0} {M5 M7} {
    m_axi_wvalid m_axi_wready m_axi_wlast m_axi_wstrb* m_axi_wdata[0:109]
    clk rst_n
    m_axi_wdata[110:255]
  }}
  {east {$notch_left} 1.0 {$notch_depth - 1.0} {M4 M6} {
    m_axi_awvalid m_axi_awready m_axi_awid* m_axi_awlen* m_axi_awaddr*
  }}
  {west {$notch_right} 1.0 {$notch_depth - 1.0} {M4 M6} {
    m_axi_bvalid m_axi_bready m_axi_bid* m_axi_bresp*
  }}
  {east {$die_width} {$partition_height + 1.0} {$north_bottom - 1.0} {M4 M6} {
    pclk presetn apb_*
  }}
}
