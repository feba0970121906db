#!/usr/bin/env bash
# Plants one fault at a time in a copy of the channel and expects the named check to fail.
# Usage: tb/unit/hr_channel/mutants.sh [name ...], from the repository root.
set -u
root=$(pwd)
bench=$root/tb/unit/hr_channel
source_file=$root/rtl/core/wb_hr_channel.sv
work=$root/build/hr_tb/mutants

# name | test | perl substitution | check expected to fail
table=$(cat <<'TABLE'
done_page | stripes | s/assign done_page  = active_page;/assign done_page  = active_page ^ 14'd1;/ | wr_done once a stripe, in order
read_room | priority | s/read_data_level <= BUFFER_W'\(BUFFER_WORDS - STRIPE_WORDS\)/read_data_level <= BUFFER_W'(BUFFER_WORDS)/ | read priority and dispatch conditions
write_first | priority | s/assign command_pop    = seq == SEQ_READY && read_possible;/assign command_pop    = seq == SEQ_READY && read_possible && !write_possible;/; s/assign write_page_pop = seq == SEQ_READY && !read_possible && write_possible;/assign write_page_pop = seq == SEQ_READY && write_possible;/; s/if \(read_possible\)\n(\s*)seq <= SEQ_READ_ISSUE;\n(\s*)else if \(write_possible\)\n(\s*)seq <= SEQ_WRITE_ISSUE;/if (write_possible)\n$1seq <= SEQ_WRITE_ISSUE;\n$2else if (read_possible)\n$3seq <= SEQ_READ_ISSUE;/ | read priority and dispatch conditions
pattern_low | stripes | s/PATTERN_ADDRESS = 23'h40_0000/PATTERN_ADDRESS = 23'h3F_FFE0/ | every device write inside its region
centre | training | s/assign centre = best_start \+ 7'\(\(best_length - 1'b1\) >> 1\);/assign centre = best_start + 7'((best_length + 1'b1) >> 1);/ | training steps and chosen tap
collision_count | collisions | s/collision_gray  <= to_gray16\(collision_count \+ 1'b1\);/collision_gray  <= to_gray16(collision_count);/ | collision count
down_late | hr_reset | s/u_trained_sync \(.clk\(core_clk\), .rst_n\(core_pair_rst_n\)/u_trained_sync (.clk(core_clk), .rst_n(core_rst_n)/ | down, trained and handshakes across resets
dq_contention | stripes | s/dq_oe     <= !is_read \x7c\x7c bus_state == BUS_SETUP \x7c\x7c cycle < 9'd2;/dq_oe     <= !is_read \x7c\x7c bus_state == BUS_SETUP \x7c\x7c cycle < 9'd9;/ | device datasheet checks and bus contention
rwds_early | stripes | s/rwds_oe   <= is_write && bus_state == BUS_ACTIVE && cycle >= 9'd3;/rwds_oe   <= is_write && bus_state == BUS_ACTIVE && cycle >= 9'd2;/ | bus cycle timing and delay control
no_fault | capture_fault | s/bus_fault      <= bus_kind == KIND_READ && capture_error;/bus_fault      <= 1'b0;/ | capture faults exactly on failing reads
config_value | collisions | s/CONFIG_VARIABLE = 16'h8F17/CONFIG_VARIABLE = 16'h8F1F/ | command words and register values
phase_best | training | s/best_phase  <= phase;/best_phase  <= 1'b0;/ | training steps and chosen tap
phase_pin | stripes | s/assign capture_phase = phase;/assign capture_phase = 1'b0;/ | training steps and chosen tap
read_flush | hr_reset | s/\.rd_clk\(core_clk\), \.rd_arst_n\(core_rst_n\), \.rd_en\(read_fetch\)/.rd_clk(core_clk), .rd_arst_n(1'b1), .rd_en(read_fetch)/; s/\.wr_clk\(hr_clk\), \.wr_arst_n\(hr_side_arst_n\), \.wr_en\(read_push\)/.wr_clk(hr_clk), .wr_arst_n(1'b1), .wr_en(read_push)/ | read data, order and rd_last
TABLE
)

caught=0
missed=0
while IFS='|' read -r name test substitution check; do
  name=$(echo "$name" | xargs)
  test=$(echo "$test" | xargs)
  check=$(echo "$check" | sed 's/^ *//; s/ *$//')
  substitution=$(echo "$substitution" | sed 's/^ *//; s/ *$//')
  [ -z "$name" ] && continue
  if [ $# -gt 0 ] && [[ ! " $* " =~ " $name " ]]; then
    continue
  fi

  mkdir -p "$work/$name"
  perl -0pe "$substitution" "$source_file" > "$work/$name/wb_hr_channel.sv"
  if cmp -s "$source_file" "$work/$name/wb_hr_channel.sv"; then
    echo "$name: the substitution no longer matches the source"
    missed=$((missed + 1))
    continue
  fi

  if ! make -s -C "$bench" bin CHANNEL="$work/$name/wb_hr_channel.sv" BUILD="$work/$name/build" > "$work/$name/make.log" 2>&1; then
    echo "$name: does not build"
    missed=$((missed + 1))
    continue
  fi

  timeout 600 "$work/$name/build/obj/Vwb_hr_channel_tb" +test="$test" > "$work/$name/run.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^$check .*FAILED" "$work/$name/run.log"; then
    echo "$name: caught by '$check' in test $test"
    caught=$((caught + 1))
  else
    echo "$name: NOT caught by '$check' (exit $status)"
    tail -22 "$work/$name/run.log" | sed 's/^/    /'
    missed=$((missed + 1))
  fi
done <<< "$table"

echo "$caught passed, $missed failed"
[ $missed -eq 0 ]
