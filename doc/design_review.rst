Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each finding below held for the plan. The table keeps the failing case,
its severity, the fix, and the test or run that covers it. Rows DR-1 to
DR-12 come from the first review of the plan, and rows R2-1 to R2-4 from a
second reading of the plan against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Idle checks all feed the same alternating word, so cells above the
       leaves see one code word and a stuck-at on z0 of a second-level cell
       later masks a real parity error.
     - serious
     - Idle pairs come from a free-running counter (bit 0, bit 1, XOR),
       assigned so that both inputs of every cell follow different
       patterns, pipeline delays included.
     - tests/tworail (every single stuck-at on the synthesized trees, lanes
       idle and busy)
   * - DR-2
     - March C- reads all-0 and all-1 words with even byte parity, so the
       first MBIST read would store an alarm; scan data would do the same.
     - serious
     - Checks are qualified by functional reads and fed idle words in scan,
       MBIST and reset.
     - bench run test=mbist (alarm a code word before, during and after)
   * - DR-3
     - A reset of one domain alone loses a table write (both toggles match
       after reset) or invents one (stale data written).
     - serious
     - Either reset resets both ends, each synchronized into the other
       domain; CUT_SHORT records a write that rst_n cut short.
     - bench run test=reset_xfer (each reset alone at every cycle offset)
   * - DR-4
     - The single-port kernel table cannot serve a kernel word per sample
       and the orientation coefficients in pass 1.
     - serious
     - Kernel registers hold a parity-protected copy of the kernels; the
       table port serves only the coefficients.
     - bench run test=workload (consecutive points use different kernels;
       FIGURE kp_cycles at most 150)
   * - DR-5
     - Stride-4 kernels put all four tap rows in one bank row and need up
       to eight reads from one bank.
     - serious
     - Strides 1 to 3 only; stride 4 has no code in the table format;
       strided samples take at most two reads.
     - bench run test=strides (every stride at every x mod 8 and y mod 4);
       test=mix (FIGURE mkps at least 24)
   * - DR-6
     - Synthesized counts can pick seven lanes, which cannot be mirrored,
       and leave out placement buffers.
     - serious
     - Only 6 or 8 lanes are built, chosen from placed counts.
     - placed cell counts in the specification and README
   * - DR-7
     - TDO launches on the falling edge, so a 20 ns budget against the next
       rising edge leaves no time.
     - serious
     - The output delay of tap_tdo is set with -clock_fall.
     - tap-mode timing of the engine
   * - DR-8
     - A ring read's payload leaves before a clk-domain table word can
       cross back.
     - minor
     - A table read is two packets, fetch and then read of the holding
       register.
     - bench run test=ring (every written word read back)
   * - DR-9
     - Flops behind a closed clock gate see no reset edge, so a slot-valid
       flag survives rst_n.
     - minor
     - The synchronized reset is ORed into every clock-gate enable.
     - bench run test=reset_clk (reset with lanes idle, keypoint in the
       first cycle after)
   * - DR-10
     - 80 fail bits were fixed, but six lanes have 60 macros.
     - minor
     - 10 x N_LANES fail bits, bit 10i+m.
     - bench run test=mbist (every fail bit read, one planted fault)
   * - DR-11
     - A wide reserved M7 band leaves lane M6 straps under it fed only
       sideways.
     - minor
     - Bands of 32 tracks every 96 tracks.
     - flow/check_floorplan.py (bands against one third of the tracks);
       engine IR run
   * - DR-12
     - The descriptor return width was justified wrongly.
     - minor
     - The plan states the bandwidth (264 M of 1,060 M beats/s).
     - no test needed
   * - R2-1
     - Rows that the pyramid still owes at a short rst_n arrive after reset
       and are taken as rows of the next patch, displacing every later
       patch without an alarm.
     - serious
     - The pyramid latency is bounded at 64 cycles; the fetch drops every
       response and issues no request from reset until 64 cycles after it.
     - bench run test=reset_clk (pyramid model not reset with the engine)
   * - R2-2
     - Clearing ENABLE had no drain rule, and the dispatcher did not see
       it, so table writes could change a keypoint in flight and keypoints
       could be sent to a disabled lane.
     - serious
     - The dispatcher assigns only to ready lanes; a disabled lane finishes
       its assigned keypoints and then sets DRAINED; table writes are
       accepted only while DRAINED; ring_rst_n clears ENABLE under the same
       rule.
     - bench run test=ring (drain in mid-traffic, refused write)
   * - R2-3
     - Identical lanes idle in phase, so a top checker cell joining two
       lanes sees one input code word and is not self-testing.
     - serious
     - Each lane mixes its output with the idle pattern selected by its
       static idle_sel input, tied so that both inputs of every top cell
       differ.
     - tests/tworail (engine tree with identical lane patterns)
   * - R2-4
     - With TCK stopped, rst_n never reaches the TAP end of the MBIST
       handshake, so after reset the clk end sees a stale request and
       starts MBIST unasked.
     - serious
     - The TAP end of the handshake is cleared asynchronously by rst_n, and
       only the release is synchronized to tap_tck.
     - bench run test=mbist (TCK stopped, rst_n pulsed, no MBIST starts)
   * - R3-1
     - With rst_n and ring_rst_n released together at their minimum lengths
       (64 clk, 16 ring_clk), the ring reset reaches lanes 4 and 5 only
       after rst_n has ended, so they sample an unknown ENABLE and may load
       their kernel registers from an unwritten table (alarm unknown from
       cycle 80).
     - serious
     - The interface requires rst_n to stay asserted for N_LANES + 5
       ring_clk cycles after ring_rst_n, and 128 clk cycles in all.
     - tests/fourstate --together --rst-cycles 128 (passes; at 64 cycles
       the same run fails)
   * - R3-2
     - The engine status bits "all lanes idle" and "queue empty" reached
       the ring_clk synchronizer through gates, which can glitch while
       their inputs change.
     - minor
     - Both bits are registered in clk before they cross.
     - signoff crossings (engine)
