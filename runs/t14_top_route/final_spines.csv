tool net total_wl #pins #vias M1_wl M2_wl M3_wl M4_wl M5_wl M6_wl M7_wl M8_wl M9_wl Pad_wl 
drt: clk_link_spine_trunk_0_out 182.598 2 16 0 0 0.45 0.492 11.544 170.112 0 0 0 0
drt: clk_link_spine_trunk_1_out 178.664 2 12 0 0 0.45 0.318 7.448 170.448 0 0 0 0
drt: clk_link_spine_trunk_2_out 175.509 3 16 0 0.036 0.249 0.024 4.368 170.832 0 0 0 0
drt: clk_link_spine_centre_out 322.784 7 24 0 0 1.005 0.099 0.272 321.408 0 0 0 0
drt: clk_link_spine_tree_0_0_out 165.714 2 14 0 0 0.666 0.336 4.056 160.656 0 0 0 0
drt: clk_link_spine_tree_0_tap_out 87.394 2 6 0 0.396 0.861 80.289 5.848 0 0 0 0 0
drt: clk_link_spine_tree_1_0_out 164.816 2 10 0 0 0.252 0.204 3.32 161.04 0 0 0 0
drt: clk_link_spine_tree_1_tap_out 85.18 2 6 0 0 4.701 79.191 1.288 0 0 0 0 0
drt: clk_link_spine_tree_2_0_out 172.582 2 10 0 0 0.36 0.726 12.184 159.312 0 0 0 0
drt: clk_link_spine_tree_2_tap_out 87.106 2 4 0 0 4.701 81.117 1.288 0 0 0 0 0
drt: clk_link_spine_tree_3_0_out 173.1 2 16 0 0 0.486 0.534 11.616 160.464 0 0 0 0
drt: clk_link_spine_tree_3_tap_out 89.524 2 4 0 0 1.461 79.623 8.44 0 0 0 0 0
drt: clk_link_spine_tree_4_0_out 167.106 2 12 0 0 0.756 0.006 6.36 159.984 0 0 0 0
drt: clk_link_spine_tree_4_tap_out 87.448 2 4 0 0 4.971 81.189 1.288 0 0 0 0 0
drt: clk_link_spine_tree_5_0_out 164.258 2 10 0 0.072 0.504 0.042 3.752 159.888 0 0 0 0
drt: clk_link_spine_tree_5_tap_out 97.846 2 4 0 0 5.811 79.515 12.52 0 0 0 0 0
drt: clk_ring_spine_trunk_0_out 180.724 2 14 0 0 0.306 0.186 10.456 169.776 0 0 0 0
drt: clk_ring_spine_trunk_1_out 173.452 3 18 0 0 0.033 0.015 2.332 171.072 0 0 0 0
drt: clk_ring_spine_trunk_2_out 176.352 2 10 0 0.072 0.024 0.36 5.832 170.064 0 0 0 0
drt: clk_ring_spine_centre_out 330.706 7 25 0 0 1.323 0.027 7.948 321.408 0 0 0 0
drt: clk_ring_spine_tree_0_0_out 171.582 2 10 0 0 0.018 0.036 10.392 161.136 0 0 0 0
drt: clk_ring_spine_tree_0_tap_out 98.776 2 46 0 2.88 5.283 77.949 12.664 0 0 0 0 0
drt: clk_ring_spine_tree_1_0_out 171.646 2 10 0 0 0.594 0.468 9.88 160.704 0 0 0 0
drt: clk_ring_spine_tree_1_tap_out 86.992 2 6 0 0 0.045 79.371 7.576 0 0 0 0 0
drt: clk_ring_spine_tree_2_0_out 170.502 2 12 0 0 0.558 0.192 9.816 159.936 0 0 0 0
drt: clk_ring_spine_tree_2_tap_out 88.06 2 4 0 0 1.491 80.721 5.848 0 0 0 0 0
drt: clk_ring_spine_tree_3_0_out 172.05 2 10 0 0 0.27 0.156 10.392 161.232 0 0 0 0
drt: clk_ring_spine_tree_3_tap_out 86.278 2 6 0 0 5.691 79.299 1.288 0 0 0 0 0
drt: clk_ring_spine_tree_4_0_out 170.428 2 10 0 0 0.306 0.45 10.456 159.216 0 0 0 0
drt: clk_ring_spine_tree_4_tap_out 88.042 2 4 0 0 2.901 80.973 4.168 0 0 0 0 0
drt: clk_ring_spine_tree_5_0_out 170.178 2 10 0 0.072 0.606 0.324 9.768 159.408 0 0 0 0
drt: clk_ring_spine_tree_5_tap_out 97.6 2 48 0 2.88 5.301 76.851 12.568 0 0 0 0 0
drt: clk_ring_spine_top_0_out 222.376 2 60 0 0 1.848 60.36 66.088 94.08 0 0 0 0
drt: clk_link_spine_top_0_out 171.49 2 14 0 0.072 0.708 0.03 9.352 161.328 0 0 0 0
drt: clk_link_spine_top_1_out 165.716 2 10 0 0.324 0.306 0.102 3.752 161.232 0 0 0 0
drt: clk_link_spine_top_2_out 165.958 2 12 0 0 0.45 0.012 4.12 161.376 0 0 0 0
drt: clk_link_spine_top_3_out 35.46 2 10 0 0 0.384 0.036 28.272 6.768 0 0 0 0
