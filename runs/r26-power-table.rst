.. Written by scripts/power_table.py from the whole sign-off runs 1.5 and 1.6

===================================================================  ===================  ====================  ===================  ====================
clock pin                                                            enable high % (1.5)  clock pulses % (1.5)  enable high % (1.6)  clock pulses % (1.6)
===================================================================  ===================  ====================  ===================  ====================
g_lane[0].u_lane.u_fft.u_stage1.u_line.u_macro.wclk                  86.2                 100.0                 86.2                 86.2                
g_lane[0].u_lane.u_fft.u_stage1.u_line.u_macro.rclk                  86.2                 100.0                 86.2                 86.2                
g_lane[0].u_lane.u_fft.u_stage2.u_line.u_macro.wclk                  86.2                 100.0                 86.2                 86.2                
g_lane[0].u_lane.u_fft.u_stage2.u_line.u_macro.rclk                  86.2                 100.0                 86.2                 86.2                
g_lane[0].u_lane.u_front.u_history.g_buffer[0].u_buffer.u_macro.clk  18.8                 100.0                 18.8                 18.8                
g_lane[0].u_lane.u_front.u_history.g_buffer[1].u_buffer.u_macro.clk  18.4                 100.0                 18.4                 18.4                
g_lane[0].u_lane.u_front.u_products_n1.u_macro.wclk                  26.9                 100.0                 26.9                 26.9                
g_lane[0].u_lane.u_front.u_products_n1.u_macro.rclk                  84.2                 100.0                 84.2                 84.2                
g_lane[0].u_lane.u_front.u_products_n2.u_macro.wclk                  26.9                 100.0                 26.9                 26.9                
g_lane[0].u_lane.u_front.u_products_n2.u_macro.rclk                  84.2                 100.0                 84.2                 84.2                
g_lane[0].u_lane.u_output.u_reorder.u_macro.wclk                     85.5                 100.0                 85.5                 85.5                
g_lane[0].u_lane.u_output.u_reorder.u_macro.rclk                     85.5                 100.0                 85.5                 85.5                
g_lane[0].u_lane.u_output.u_table.u_window_table.u_macro.clk         1.7                  100.0                 1.7                  1.7                 
g_lane[1].u_lane.u_fft.u_stage1.u_line.u_macro.wclk                  86.2                 100.0                 86.2                 86.2                
g_lane[1].u_lane.u_fft.u_stage1.u_line.u_macro.rclk                  86.2                 100.0                 86.2                 86.2                
g_lane[1].u_lane.u_fft.u_stage2.u_line.u_macro.wclk                  86.2                 100.0                 86.2                 86.2                
g_lane[1].u_lane.u_fft.u_stage2.u_line.u_macro.rclk                  86.2                 100.0                 86.2                 86.2                
g_lane[1].u_lane.u_front.u_history.g_buffer[0].u_buffer.u_macro.clk  16.9                 100.0                 16.9                 16.9                
g_lane[1].u_lane.u_front.u_history.g_buffer[1].u_buffer.u_macro.clk  19.0                 100.0                 19.0                 19.0                
g_lane[1].u_lane.u_front.u_products_n1.u_macro.wclk                  25.5                 100.0                 25.5                 25.5                
g_lane[1].u_lane.u_front.u_products_n1.u_macro.rclk                  84.2                 100.0                 84.2                 84.2                
g_lane[1].u_lane.u_front.u_products_n2.u_macro.wclk                  25.5                 100.0                 25.5                 25.5                
g_lane[1].u_lane.u_front.u_products_n2.u_macro.rclk                  84.2                 100.0                 84.2                 84.2                
g_lane[1].u_lane.u_output.u_reorder.u_macro.wclk                     85.5                 100.0                 85.5                 85.5                
g_lane[1].u_lane.u_output.u_reorder.u_macro.rclk                     85.5                 100.0                 85.5                 85.5                
g_lane[1].u_lane.u_output.u_table.u_window_table.u_macro.clk         1.7                  100.0                 1.7                  1.7                 
u_egress.g_slots4.u_high.u_macro.wclk                                42.8                 100.0                 42.8                 42.8                
u_egress.g_slots4.u_high.u_macro.rclk                                58.8                 100.0                 58.8                 58.8                
u_egress.g_slots4.u_low.u_macro.wclk                                 42.8                 100.0                 42.8                 42.8                
u_egress.g_slots4.u_low.u_macro.rclk                                 58.8                 100.0                 58.8                 58.8                
===================================================================  ===================  ====================  ===================  ====================

=============  ======  ======  =========
group          1.5 mW  1.6 mW  change mW
=============  ======  ======  =========
macro          137.68  101.46  -36.22   
clock          6.70    5.85    -0.85    
sequential     17.08   16.17   -0.91    
combinational  12.90   12.78   -0.13    
leakage        2.38    2.38    -0.00    
total          174.36  136.26  -38.10   
=============  ======  ======  =========

===============================================================  ======  ======  =========
memory                                                           1.5 mW  1.6 mW  change mW
===============================================================  ======  ======  =========
g_lane[0].u_lane.u_fft.u_stage1.u_line.u_macro                   6.053   5.236   -0.817   
g_lane[0].u_lane.u_fft.u_stage2.u_line.u_macro                   6.061   5.242   -0.818   
g_lane[0].u_lane.u_front.u_history.g_buffer[0].u_buffer.u_macro  3.096   0.692   -2.404   
g_lane[0].u_lane.u_front.u_history.g_buffer[1].u_buffer.u_macro  3.096   0.681   -2.415   
g_lane[0].u_lane.u_front.u_products_n1.u_macro                   6.060   3.431   -2.629   
g_lane[0].u_lane.u_front.u_products_n2.u_macro                   6.065   3.434   -2.631   
g_lane[0].u_lane.u_output.u_reorder.u_macro                      6.079   5.222   -0.857   
g_lane[0].u_lane.u_output.u_table.u_window_table.u_macro         3.089   0.179   -2.910   
g_lane[1].u_lane.u_fft.u_stage1.u_line.u_macro                   6.054   5.235   -0.819   
g_lane[1].u_lane.u_fft.u_stage2.u_line.u_macro                   6.055   5.236   -0.819   
g_lane[1].u_lane.u_front.u_history.g_buffer[0].u_buffer.u_macro  3.095   0.636   -2.459   
g_lane[1].u_lane.u_front.u_history.g_buffer[1].u_buffer.u_macro  3.097   0.699   -2.398   
g_lane[1].u_lane.u_front.u_products_n1.u_macro                   6.060   3.415   -2.645   
g_lane[1].u_lane.u_front.u_products_n2.u_macro                   6.068   3.392   -2.676   
g_lane[1].u_lane.u_output.u_reorder.u_macro                      6.062   5.210   -0.851   
g_lane[1].u_lane.u_output.u_table.u_window_table.u_macro         3.089   0.179   -2.910   
u_egress.g_slots4.u_high.u_macro                                 5.250   2.671   -2.580   
u_egress.g_slots4.u_low.u_macro                                  5.250   2.670   -2.580   
all memories                                                     89.677  53.461  -36.216  
===============================================================  ======  ======  =========

===========  =====  ======
clock gates  count  1.6 mW
===========  =====  ======
memory       30     0.324 
lane         2      0.005 
register     4      0.002 
===========  =====  ======
