.. ============================================================================
.. lpm_partition_15_signoff.rst  Whole sign-off of the partition, passed
.. ============================================================================

===================================================
Partition run 15: whole sign-off from a clean build
===================================================

``make signoff`` ran on a clean checkout of commit 3ac1013, which holds the
grid, clock tree and ECO changes of run 14. The partition was built from
synthesis to GDS and its views in that checkout, with eight threads, and
the sign-off command then ran whole on it with ``--record``. The final
DEF, netlist, abstract and Liberty views of this build are the same, byte
for byte, as those of commit 72e8a3c, whose ECO script differs only in a
step that the partition does not use. The GDS streamed there differs only
in its time stamps, and the top of run 12 was streamed with this run's GDS.

The flow's final stage read the same figures as run 14::

   Setup slack at slow     4.4 ps
   Hold slack at fast     12.9 ps
   Cells 35419, area 5184 um2: LVT 37.1%, RVT 51.1%, SLVT 11.7%
   Hold cells 2264, 177.8 um2, 3.43% of the cell area
   Clock at slow  skew  32.3 ps (limit 60), SRAM ahead of the flops' mean by   8.6 ps (limit 10)

Every check passed, and the partition is signed off. The run took 58
minutes beside the top's sign-off. Its last lines read::

   PASS  slack        36 of 36 items passed, 1036 s
   PASS  clocks       10 of 10 items passed, 1716 s
   PASS  routing      6 of 6 items passed, 2107 s
   PASS  power        3 of 3 items passed, 3014 s
   PASS  gatesim      20 of 20 items passed, 3020 s
   PASS  ir           2 of 2 items passed, 3252 s
   PASS  drc          3 of 3 items passed, 3422 s
   PASS  mutants      2 of 2 items passed, 3509 s
   SIGNOFF PASS lpm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The sign-off figures are given below, against the last whole run (run 11).

.. table:: Sign-off figures of the partition

   ===============================  ==============  ==============
   Figure                           Run 11          Run 15
   ===============================  ==============  ==============
   Commit                           66acb25         3ac1013
   Verdict                          FAIL (ir)       PASS
   Setup at SS, func, ps            +3.0            +2.5
   Setup at SS, shift, ps           not read        +2,485.7
   Hold at SS, ps                   not read        +31.0
   Hold at FF, ps                   +12.2           +8.4
   Clock skew, ps                   23.5            33.6
   Port skew, ps                    12.7            19.4
   Insertion at SS, ps              not read        224.0
   Static drop VDD                  1.15%           0.54% (3.78 mV)
   Power, mW                        128.6           128.6
   Cell area, um2                   5,271           5,184
   Placed cells                     36,496          35,419
   Router violations                0               0
   DRC beyond stock                 0               0
   Mutants caught, all and control  96.7%          96.7%, 90.0%
   Lines and branches covered       100%            100%
   ===============================  ==============  ==============

The mutants check passed with three survivors. Mutant 5 inverts the clock
at one gated register copy of the configuration queue, and mutants 94 and
103 hold the clock enable of stages 7 and 9 on. A bench of the partition's
own pins, which changes the inputs at the latest arrival of their budget,
now catches mutant 5 (commit 69611a0). The sign-off's bench, mutants and
coverage checks were run again with it, and caught 30 of 30 mutants over
all modules and 18 of 20 in control logic, with lines and branches still
fully covered. Mutants 94 and 103 change only clock power and remain, as
the plan's verification section explains. The other checks of this run
were not repeated with the new bench, which changes no layout.

The run reads each SRAM as a black box with its LEF pins, takes the SRAMs'
power from Liberty, and leaves glitch power out. The DRC deck ran on 92 of
the die's 460 windows, and the 55,890 markers of the twelve rules that stock
blocks also break were not judged. The SRAM lead of the plan is not a
sign-off check, and the flat clock report gives it in the top's run.
