# Sign-off settings of both revisions

design = "design.json"

# One of the kit's DRC decks had not finished on the 3 mm die after 180 minutes at the default patience
patience = 6

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[power]
workload = "test=workload"

# Cross-domain signals between the core and the beamformer read side
[[crossing]]
scheme = "synchroniser"
from = ["u_bfport.ack_sel", "u_bfport.clear_ack", "u_wproj.pub_sel", "u_wproj.pub_valid", "u_wproj.pub_live"]
reason = "publish valid, bank selects and the live level go to bf_clk, and the applied selects and the clear acknowledge come back to clk, each through a two-stage sync_2ff; the published bank is not written while a select is in flight, and no bank is written until the clear acknowledge has returned"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage1", "u_rst_core.stage2", "u_rst_core_bf.stage1", "u_rst_core_bf.stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through two-stage reset_sync chains, one on clk and one on bf_clk"

[[crossing]]
scheme = "reset"
from = ["bf_rst_n"]
to = ["u_rst_bf.stage1", "u_rst_bf.stage2"]
modes = ["func"]
reason = "the beamformer reset is asserted asynchronously and released through a two-stage reset_sync on bf_clk"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched after placement"

# The kit's extra rules are left out, as a release run leaves them out for a block of over 10,000
# cells; with them, one deck had not finished on the 2.4 mm die after 180 minutes
[decks]
extra_rules = false
