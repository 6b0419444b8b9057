Sign-off timing against the flow's own
======================================

Sign-off's slack and electrical checks were run on the routed database
(``signoff run signoff/trf.toml --only slack,electrical,clocks``) to compare
its timing with the flow's.

========================= ========= =========
Functional mode           Sign-off  Flow
========================= ========= =========
Setup at SS               +11.1 ps  +7.3 ps
Hold at SS                +21.5 ps  +23.2 ps
Hold at FF                +7.1 ps   +7.0 ps
========================= ========= =========

Slack passed 36 of 36 items and electrical 13 of 13. The clocks check had not
finished after an hour and was stopped.

Two faults showed up and were fixed in the flow:

- A shift-mode hold from ``scan_en`` to the SE pin of ``rst_pin_n`` failed by
  5.9 ps at FF. The flow held ``scan_en`` at 0 by case analysis behind the
  tree, so its hold paths were never repaired. The flow now leaves
  ``scan_en`` free there and removes only its setup paths, so hold repair
  covers it. The flow then read +16.9 ps on that path.
- Sign-off's parasitics reader lost the 32 SRAM clock nets, because each new
  SRAM clock buffer had the same name as its net. The buffers were renamed.
