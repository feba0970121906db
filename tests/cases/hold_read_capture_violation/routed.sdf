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
        (INTERCONNECT \$gbuf\$hr_clk90/CLKO capture.rise_1_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT capture.rise_1_TRELLIS_FF_Q/Q capture.rise_LUT4_Z/A (300:400:500) (300:400:500))
        (INTERCONNECT \$gbuf\$hr_clk/CLKO capture.rise_TRELLIS_FF_Q/CLK (3500:3500:3500) (3500:3500:3500))
        (INTERCONNECT capture.rise_LUT4_Z/F capture.rise_TRELLIS_FF_Q/DI (104:113:122) (104:113:122))
        (INTERCONNECT \$gbuf\$hr_clk90/CLKO capture.fall_1_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT capture.fall_1_TRELLIS_FF_Q/Q capture.fall_LUT4_Z/A (600:700:800) (600:700:800))
        (INTERCONNECT \$gbuf\$hr_clk/CLKO capture.fall_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT capture.fall_LUT4_Z/F capture.fall_TRELLIS_FF_Q/DI (104:113:122) (104:113:122))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$hr_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (100:150:200) (100:150:200))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$hr_clk90)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (100:150:200) (100:150:200))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE capture.rise_1_TRELLIS_FF_Q)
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
    (INSTANCE capture.rise_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE capture.rise_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE capture.fall_1_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (negedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge M) (negedge CLK) (0:0:0) (240:254:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE capture.fall_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE capture.fall_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (240:254:268))
    )
  )
)
