# decks, modes, corners, macros and exceptions, shared with the extra-rules copy that
# scripts/extra_rules_config.py writes

# the extra rules add about half an hour on this die, and their recommended pad-to-seal-ring rule
# (Pad.dR) is a listed deviation of the pad ring, so sign-off runs them in a separate drc run
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/pdl_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdl_chip.shift.sdc"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[timing.macro_pin]]
name = ["u_pad_*.gen_*.u_io/pad"]
reason = "the output pads drive the 10 pF board load, which lies above their Liberty limit of about 2 pF but inside their delay tables"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the scan flops and chains are added after synthesis, and functional mode holds the scan enable and the test muxes low"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_target.*", "u_core.u_spi_bridge.request_toggle", "u_core.u_spi_bridge.held_*", "u_core.u_spi_bridge.u_ack_sync.*"]
modes = ["func"]
reason = "rst_n is not synchronized into spi_sclk, which runs only inside frames, and the host keeps spi_cs_n high while rst_n is low, so no spi_sclk edge meets its release"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted at once and released through the two-flop reset synchronizers of the core and adc domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_front_end_*.u_fifo.write_gray"]
reason = "Gray-coded write pointer of the adc FIFO into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_front_end_*.u_fifo.read_gray"]
reason = "Gray-coded read pointer of the adc FIFO back into the adc domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_front_end_*.u_fifo.storage"]
reason = "FIFO words are read only below the synchronized write pointer, so they are stable when read"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_bridge.request_toggle"]
reason = "request toggle of the spi bridge into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_bridge.held_read", "u_core.u_spi_bridge.held_addr", "u_core.u_spi_bridge.held_wdata"]
reason = "the held access stays still from the request toggle until the acknowledge returns, and the core takes it on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_bridge.ack_toggle"]
reason = "acknowledge toggle of the spi bridge back into the spi domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_bridge.read_data"]
reason = "the read data is held from the acknowledge on, and the spi side loads it only while the synchronized acknowledge shows the bridge idle"
