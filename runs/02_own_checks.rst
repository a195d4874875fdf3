Own checks and the bad inputs they fail on
==========================================

Each check that the project writes was run once on a deliberately broken
input, on the commits named, to see it fail.

===========================  ==========================================  =========================================
Check                        Bad input                                   Result
===========================  ==========================================  =========================================
``make four-state``          output index register without its reset     ``FOUR-STATE FAIL 2785 errors``
``make scan-shift``          one scan input of the ``hclk`` chain tied   ``SCAN FAIL chain 16 length -1, expected
                             low in the stitched netlist                 96``
``check_sram_pins.py``       one coefficient address flop given the      ``check: FAIL 1 of 2792 SRAM input pins``
                             core reset
``check_floorplan.py``       one macro turned S, ``clk_core`` moved off  two faults reported
                             the west middle
``model/accuracy.py``        23 fractional bits in place of 26           worst detuning error 1.58%, exit 1
===========================  ==========================================  =========================================

On the design itself (synthesis of commit 4d8e4d1, 92,079 cells) all five
pass: the four-state start gives 134 outputs with none unknown, the scan
shift passes 17 chains (16 core chains of 552 to 575 flip-flops and the
``hclk`` chain of 96), and 2,792 SRAM input pins come from flip-flops without
reset or constants.

The four-state start runs on the RTL only. The scan shift runs on the
netlist stitched after global placement, not yet on a routed netlist.
