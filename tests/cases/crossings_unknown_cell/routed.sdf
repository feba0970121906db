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
        (INTERCONNECT main_ready_TRELLIS_FF_Q/Q ready_next_LUT4_Z/A (300:400:500) (300:400:500))
        (INTERCONNECT ready_next_LUT4_Z/F main_ready_TRELLIS_FF_Q/DI (104:113:122) (104:113:122))
        (INTERCONNECT setting_TRELLIS_FF_Q/Q setting_next_LUT4_Z/A (300:400:500) (300:400:500))
        (INTERCONNECT setting_next_LUT4_Z/F setting_TRELLIS_FF_Q/DI (104:113:122) (104:113:122))
        (INTERCONNECT setting_TRELLIS_FF_Q/Q setting_sync.sync_meta_TRELLIS_FF_Q/M (1500:1750:2000) (1500:1750:2000))
        (INTERCONNECT setting_sync.sync_meta_TRELLIS_FF_Q/Q setting_sync.sync_hold_TRELLIS_FF_Q/M (300:400:500) (300:400:500))
        (INTERCONNECT main_ready_TRELLIS_FF_Q/Q setting_sync.sync_meta_TRELLIS_FF_Q/LSR (2000:2500:3000) (2000:2500:3000))
        (INTERCONNECT main_ready_TRELLIS_FF_Q/Q setting_sync.sync_hold_TRELLIS_FF_Q/LSR (2000:2500:3000) (2000:2500:3000))
        (INTERCONNECT \$PACKER_VCC/F slow_reset.reset_meta_TRELLIS_FF_Q/DI (104:113:122) (104:113:122))
        (INTERCONNECT \$PACKER_VCC/F pll_buffer/CE (104:113:122) (104:113:122))
        (INTERCONNECT slow_reset.reset_meta_TRELLIS_FF_Q/Q slow_reset.reset_hold_TRELLIS_FF_Q/M (300:400:500) (300:400:500))
        (INTERCONNECT main_ready_TRELLIS_FF_Q/Q slow_reset.reset_meta_TRELLIS_FF_Q/LSR (2000:2500:3000) (2000:2500:3000))
        (INTERCONNECT main_ready_TRELLIS_FF_Q/Q slow_reset.reset_hold_TRELLIS_FF_Q/LSR (2000:2500:3000) (2000:2500:3000))
        (INTERCONNECT monitor.g_beacon\[0\].divide_TRELLIS_FF_Q/Q monitor.divide_next_LUT4_Z/A (300:400:500) (300:400:500))
        (INTERCONNECT monitor.g_beacon\[0\].divide_TRELLIS_FF_Q/Q monitor.toggle_next_LUT4_Z/A (300:400:500) (300:400:500))
        (INTERCONNECT monitor.g_beacon\[0\].toggle_TRELLIS_FF_Q/Q monitor.toggle_next_LUT4_Z/B (300:400:500) (300:400:500))
        (INTERCONNECT monitor.divide_next_LUT4_Z/F monitor.g_beacon\[0\].divide_TRELLIS_FF_Q/DI (104:113:122) (104:113:122))
        (INTERCONNECT monitor.toggle_next_LUT4_Z/F monitor.g_beacon\[0\].toggle_TRELLIS_FF_Q/DI (104:113:122) (104:113:122))
        (INTERCONNECT main_ready_TRELLIS_FF_Q/Q monitor.g_beacon\[0\].divide_TRELLIS_FF_Q/LSR (2000:2500:3000) (2000:2500:3000))
        (INTERCONNECT main_ready_TRELLIS_FF_Q/Q monitor.g_beacon\[0\].toggle_TRELLIS_FF_Q/LSR (2000:2500:3000) (2000:2500:3000))
        (INTERCONNECT setting_next_LUT4_Z/F fifo.wr_gray_TRELLIS_FF_Q/DI (104:113:122) (104:113:122))
        (INTERCONNECT fifo.wr_gray_TRELLIS_FF_Q/Q fifo.u_wr_gray_sync.sync_meta_TRELLIS_FF_Q/M (900:1100:1300) (900:1100:1300))
        (INTERCONNECT fifo.u_wr_gray_sync.sync_meta_TRELLIS_FF_Q/Q fifo.u_wr_gray_sync.sync_hold_TRELLIS_FF_Q/M (300:400:500) (300:400:500))
        (INTERCONNECT slow_reset.reset_hold_TRELLIS_FF_Q/Q fifo.u_wr_gray_sync.sync_meta_TRELLIS_FF_Q/LSR (300:400:500) (300:400:500))
        (INTERCONNECT slow_reset.reset_hold_TRELLIS_FF_Q/Q fifo.u_wr_gray_sync.sync_hold_TRELLIS_FF_Q/LSR (300:400:500) (300:400:500))
        (INTERCONNECT fifo.u_wr_gray_sync.sync_hold_TRELLIS_FF_Q/Q fifo.rd_binary_TRELLIS_FF_Q/DI (300:400:500) (300:400:500))
        (INTERCONNECT setting_TRELLIS_FF_Q/Q fifo.u_ram.distributed.mem.0.0\$DPRAM_COMB0/WD (300:400:500) (300:400:500))
        (INTERCONNECT fifo.wr_gray_TRELLIS_FF_Q/Q fifo.u_ram.distributed.mem.0.0\$DPRAM_COMB0/WAD0 (300:400:500) (300:400:500))
        (INTERCONNECT fifo.rd_binary_TRELLIS_FF_Q/Q fifo.u_ram.distributed.mem.0.0\$DPRAM_COMB0/A (300:400:500) (300:400:500))
        (INTERCONNECT fifo.u_ram.distributed.mem.0.0\$DPRAM_COMB0/F fifo.u_ram.rd_data_TRELLIS_FF_Q/DI (104:113:122) (104:113:122))
        (INTERCONNECT setting_sync.sync_hold_TRELLIS_FF_Q/Q result_next_LUT4_Z/A (300:400:500) (300:400:500))
        (INTERCONNECT fifo.u_ram.rd_data_TRELLIS_FF_Q/Q result_next_LUT4_Z/B (300:400:500) (300:400:500))
        (INTERCONNECT monitor.g_beacon\[0\].toggle_TRELLIS_FF_Q/Q result_next_LUT4_Z/C (300:400:500) (300:400:500))
        (INTERCONNECT result_next_LUT4_Z/F slow_result_TRELLIS_FF_Q/DI (104:113:122) (104:113:122))
        (INTERCONNECT slow_reset.reset_hold_TRELLIS_FF_Q/Q slow_result_TRELLIS_FF_Q/LSR (300:400:500) (300:400:500))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE main_ready_TRELLIS_FF_Q)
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
    (INSTANCE ready_next_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE setting_TRELLIS_FF_Q)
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
    (INSTANCE setting_next_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE setting_sync.sync_meta_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (posedge LSR) (posedge CLK) (229:292:356) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (229:292:356) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE setting_sync.sync_hold_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (posedge LSR) (posedge CLK) (229:292:356) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (229:292:356) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_VCC)
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE slow_reset.reset_meta_TRELLIS_FF_Q)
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
    (INSTANCE slow_reset.reset_hold_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (posedge LSR) (posedge CLK) (229:292:356) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (229:292:356) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE pll_buffer)
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE monitor.g_beacon\[0\].divide_TRELLIS_FF_Q)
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
    (INSTANCE monitor.g_beacon\[0\].toggle_TRELLIS_FF_Q)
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
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE monitor.divide_next_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE monitor.toggle_next_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE fifo.wr_gray_TRELLIS_FF_Q)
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
    (INSTANCE fifo.u_wr_gray_sync.sync_meta_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (posedge LSR) (posedge CLK) (229:292:356) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (229:292:356) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE fifo.u_wr_gray_sync.sync_hold_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (240:254:268))
      (SETUPHOLD (posedge LSR) (posedge CLK) (229:292:356) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (229:292:356) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE fifo.rd_binary_TRELLIS_FF_Q)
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
    (INSTANCE fifo.u_ram.distributed.mem.0.0\$DPRAM_COMB0)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge WD) (posedge WCK) (0:0:0) (185:222:260))
      (SETUPHOLD (negedge WD) (posedge WCK) (0:0:0) (185:222:260))
      (SETUPHOLD (posedge WAD0) (posedge WCK) (0:0:0) (246:280:314))
      (SETUPHOLD (negedge WAD0) (posedge WCK) (0:0:0) (246:280:314))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE fifo.u_ram.rd_data_TRELLIS_FF_Q)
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
    (INSTANCE slow_result_TRELLIS_FF_Q)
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
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE result_next_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
        (IOPATH B F (176:192:208) (176:192:208))
        (IOPATH C F (176:192:208) (176:192:208))
      )
    )
  )
  (CELL
    (CELLTYPE "ECLKBRIDGECS")
    (INSTANCE bridge)
  )
)
