(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT \$gbuf\$core_clk/CLKO core.core_reset.reset_hold_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT reset_meta_driver/F core.core_reset.reset_hold_TRELLIS_FF_Q/M (300:400:500) (300:400:500))
        (INTERCONNECT core.core_reset.reset_hold_TRELLIS_FF_Q/Q core.core_reset.g_global.reset_on_LUT4_Z/A (300:400:500) (300:400:500))
        (INTERCONNECT \$gbuf\$core_clk/CLKO core.core_reset.g_global.reset_on_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT core.core_reset.g_global.reset_on_LUT4_Z/F core.core_reset.g_global.reset_on_TRELLIS_FF_Q/DI (104:113:122) (104:113:122))
        (INTERCONNECT core.core_reset.g_global.reset_on_TRELLIS_FF_Q/Q core.core_reset.g_global.reset_buffer/CLKI (6000:6500:7000) (6000:6500:7000))
        (INTERCONNECT \$gbuf\$core_clk/CLKO core.allocator.count_0_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT reset_meta_driver/F core.allocator.count_0_TRELLIS_FF_Q/DI (300:400:500) (300:400:500))
        (INTERCONNECT core.core_reset.g_global.reset_buffer/CLKO core.allocator.count_0_TRELLIS_FF_Q/LSR (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO core.allocator.count_1_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT reset_meta_driver/F core.allocator.count_1_TRELLIS_FF_Q/DI (300:400:500) (300:400:500))
        (INTERCONNECT core.core_reset.g_global.reset_buffer/CLKO core.allocator.count_1_TRELLIS_FF_Q/LSR (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO core.allocator.count_2_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT reset_meta_driver/F core.allocator.count_2_TRELLIS_FF_Q/DI (300:400:500) (300:400:500))
        (INTERCONNECT core.core_reset.g_global.reset_buffer/CLKO core.allocator.count_2_TRELLIS_FF_Q/LSR (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$core_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$hr_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.core_reset.reset_hold_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (240:254:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE reset_meta_driver)
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE core.core_reset.g_global.reset_on_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.core_reset.g_global.reset_on_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (negedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (negedge CLK) (0:0:0) (240:254:268))
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE core.core_reset.g_global.reset_buffer)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.allocator.count_0_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (posedge LSR) (posedge CLK) (229:292:356) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (229:292:356) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.allocator.count_1_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (posedge LSR) (posedge CLK) (229:292:356) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (229:292:356) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.allocator.count_2_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (posedge LSR) (posedge CLK) (229:292:356) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (229:292:356) (0:0:0))
    )
  )
)
