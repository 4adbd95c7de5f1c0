First synthesis and the lane count
==================================

The plan sets ``LANES`` after the first synthesis to the value whose cell
count lies nearest 32,000. The full RTL was synthesized at 16 lanes and at 12
lanes with the slow-corner libraries, registers kept by name, and the
functional constraints (``make synth``, RTL of commit-to-be of the first
trial; the scheduler, lane pairs and output were complete, the top had two
inputs still unconnected).

.. list-table::
   :header-rows: 1

   * - figure
     - 16 lanes
     - 12 lanes
   * - cells without buffers and ties
     - 68,846
     - 55,091
   * - all cells
     - 71,375
     - 57,436
   * - flops
     - 10,829
     - 9,051
   * - standard-cell area (um2)
     - 1,100,806
     - 898,294
   * - macros
     - 13
     - 11
   * - slack with ideal clocks and fan-out wires (ns)
     - -1.50
     - -1.31

Both counts lie far above the plan's 40,000-cell estimate, which already
exceeded 32,000. The lane pair alone synthesizes to 4,856 cells against the
plan's 1,600, because of the flops that the specification requires (24
copy-select and request states, the three-entry refill buffer, record capture
and two stages of four 13-bit products per lane), and the sixteen trees to
18,949 cells at 16 lanes against 16,800. Twelve lanes is the value nearest
32,000, so the block is built with 12 lanes, 288 channel slots and 11 SRAMs.
Both counts stay under the specification's size bar (1.5 times 64,000).

The 12-lane block still carries about 55,000 cells rather than the 32,000
that the requirements name. The planned size is corrected to the
synthesized one in the specification (section Size, Cells by unit), with the
cells and flops of each unit beside the plan's estimate.
