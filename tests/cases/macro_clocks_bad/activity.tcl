# Activity of release 1.0 (commit 94427ae), whose macro clocks ran free: the
# clock, scan_en and queue macro pin lines of the port's sign-off power run,
# written by signoff to build/signoff/ctu_port/activity/activity.tcl and cut
# out with grep -E '\((core_clk|scan_en|.*u_macro\.(rclk|wclk|ren_in|wen_in))\)'.
set "::so::activity(core_clk)" {1.99987e+09 0.499967}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(u_queue.g_bank\[0\].u_sram_high.u_macro.rclk)" {1.99987e+09 0.499967}
set "::so::activity(u_queue.g_bank\[0\].u_sram_high.u_macro.ren_in)" {2.13941e+08 0.213941}
set "::so::activity(u_queue.g_bank\[0\].u_sram_high.u_macro.wclk)" {1.99987e+09 0.499967}
set "::so::activity(u_queue.g_bank\[0\].u_sram_high.u_macro.wen_in)" {2.13941e+08 0.213941}
set "::so::activity(u_queue.g_bank\[0\].u_sram_low.u_macro.rclk)" {1.99987e+09 0.499967}
set "::so::activity(u_queue.g_bank\[0\].u_sram_low.u_macro.ren_in)" {2.13941e+08 0.213941}
set "::so::activity(u_queue.g_bank\[0\].u_sram_low.u_macro.wclk)" {1.99987e+09 0.499967}
set "::so::activity(u_queue.g_bank\[0\].u_sram_low.u_macro.wen_in)" {2.13941e+08 0.213941}
set "::so::activity(u_queue.g_bank\[1\].u_sram_high.u_macro.rclk)" {1.99987e+09 0.499967}
set "::so::activity(u_queue.g_bank\[1\].u_sram_high.u_macro.ren_in)" {2.13941e+08 0.213941}
set "::so::activity(u_queue.g_bank\[1\].u_sram_high.u_macro.wclk)" {1.99987e+09 0.499967}
set "::so::activity(u_queue.g_bank\[1\].u_sram_high.u_macro.wen_in)" {2.13941e+08 0.213941}
set "::so::activity(u_queue.g_bank\[1\].u_sram_low.u_macro.rclk)" {1.99987e+09 0.499967}
set "::so::activity(u_queue.g_bank\[1\].u_sram_low.u_macro.ren_in)" {2.13941e+08 0.213941}
set "::so::activity(u_queue.g_bank\[1\].u_sram_low.u_macro.wclk)" {1.99987e+09 0.499967}
set "::so::activity(u_queue.g_bank\[1\].u_sram_low.u_macro.wen_in)" {2.13941e+08 0.213941}
