# Register block unit bench

The bench drives `wb_regs` directly on the register bus, with the spacing that the bus rules ask for (one request, the acknowledge, four idle cycles). Every status input is driven by the bench, so each register can be read against a value we chose. The rebalancer's range is answered by a stand-in that raises `reg_hit` only for the rebalancer's own addresses (port floor, weight, held and share, and the four owner registers of every initiator and class) and shows a marker word on every other address, so a decode that forgets `reg_hit` reads the wrong value. A trace stand-in moves to the next word on every `trace_read_pop`. The expected values come from the register map in the frame and register formats, the register behaviour in the interface specification and the register bus rules of the USB bridge section.

Besides the checks of each test, every run checks that `reg_ack` comes exactly in the cycle after each request and never otherwise, and that each access to the rebalancer's range shows its strobe, address and data to the rebalancer in the request cycle.

## Running

From the repository root, `python3 scripts/run_tests.py tests/manifest/regs_trace.txt` runs this bench and the trace bench (about 40 s with both builds). One test is run with `make -s -C tb/unit/regs test TEST=name`, with `ARGS=+seed=n` for other random values. Build products go to `build/regs_tb/regs/`.

| Test | What it covers |
|---|---|
| `reset` | `id`, `window` (1,024), `data_timeout` (500,000), every `hr_retrain_interval` (10,000,000), `errors`, `ecc_corrected` and `ecc_inject` after reset |
| `map` | every register of the map at its address, three times with random inputs and once with every input field all ones, a write to every RO register (nothing changes), a random write to every RW register (read-back, outputs, and then every register again) |
| `unmapped` | gaps in every range, channels 8 to 15, port ranges beyond `port_overruns` and beyond initiator 15, the space above the trace registers, and every mapped address plus 1, 2 and 3: each reads 0xDEADBEEF, and a write changes no register, no output, no rebalancer word and pops nothing |
| `errors` | each `errors` bit from each of its inputs: set, still set, kept by a write of 0 and by 1s to the other bits, cleared by a 1; several bits cleared one at a time; `errors_any`; `ecc_corrected` counting one, two and three events in a cycle |
| `inject` | `ecc_inject` kept until used, each field cleared by its own use, a use while clear, a new write in the cycle of a use |
| `decode` | distinct values in every channel and every port, every rebalancer register of every port and owner written with its own value and read back, no write landing elsewhere, channels 8 to 15, port 4 and initiators 16 and above |
| `timing` | a read returns the value of its request cycle (the input changes in the cycles before and after), a write reaches the block's outputs in the acknowledge cycle and not in the request cycle |
| `trace_pop` | each read of `trace_data` takes exactly one word, and a write to it, unaligned reads and reads of the other trace registers take none |
| `rw_width` | `window` reads back a whole 32-bit word |

RW registers are compared on the fields the register map names (`control` bits 3:0 and 8 to 10, `phy_reset_hold` bits 19:0, `ecc_inject` bits 3:0, `trace_control` bits 0, 7:4 and 31:16), and on the whole word where the map names no field. RO registers are compared on the whole word, with 0 in the bits the map leaves out. We take "writes take effect in the cycle after the acknowledge" to mean that the new value is on the block's output in the acknowledge cycle, so the unit that registers it acts from the next one.

The `catch` entries of the manifest run a test with `+fault=name`, which flips a bit of the first value that one check observes, and pass only if the run fails in that check. `+max_cycles` and an unknown test name show that a run cut short fails.

## Results

| Test | Result |
|---|---|
| `unmapped` | fails: an address from 0x0041 to 0x005F with bits 1:0 not zero reads `bank_count` instead of 0xDEADBEEF |
| `rw_width` | fails: `window` keeps 16 bits. The register map gives the register no narrower field, so either the map or the block should change |
| all others | pass |

## Not covered

The bench does not check the counters wrapping, reserved bits of RW registers, an error event in the same cycle as its clearing write, or a request made while one is waiting (the bus rules forbid it). The stand-ins stand for the rebalancer and the trace buffer, so their own decoding is tested in their benches. The staging inputs are held at 0, so `staging` is read only as 0 and its refused bit (W1C) is not exercised here.
