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
        (INTERCONNECT usb_rxf_n\$IOL/INFF core.bridge.rd_next_LUT4_Z/A (3000:3500:4000) (3000:3500:4000))
        (INTERCONNECT core.bridge.rd_n_TRELLIS_FF_Q/Q core.bridge.rd_next_LUT4_Z/B (300:400:500) (300:400:500))
        (INTERCONNECT core.bridge.rd_next_LUT4_Z/F core.bridge.rd_n_TRELLIS_FF_Q/DI (104:113:122) (104:113:122))
      )
    )
  )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE usb_rxf_n\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.bridge.rd_n_TRELLIS_FF_Q)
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
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE core.bridge.rd_next_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
    )
  )
)
