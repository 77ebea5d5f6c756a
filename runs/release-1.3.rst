Release 1.3
===========

Equivalence repeatability
-------------------------

Up to release 1.2 the equivalence job compared each placed and routed netlist
with the RTL directly. Its answer depended on the thread count and could
change between runs on the same inputs. The placed A0 netlist was proved at
eight threads and left without an answer at seven (release 1.2, CI), and the
routed C0 netlist was left without an answer at three and at four threads
after 10 to 11 minutes, where the routed A0 netlist was proved in under a
minute. Such a job ends with exit 2 because no relation between the registers
was found. Without guidance the tool has to pair the 10,000 registers of the
two designs by itself, and its search does not always get there.

From commit 799e7e6 every placed and routed netlist is proved in two steps,
as C0 already was. The synthesized netlist is proved against the RTL, guided
by the stages that synthesis writes, and the placed or routed netlist against
the synthesized one, whose registers keep their names. Both are claims of the
same kind as the direct job, so together they give its claim. The equivalence
tool runs at four threads in CI and in the release alike (``EQUIV_THREADS`` in
``tools/tools.mk``), whatever ``THREADS`` says. ``make equiv-placed`` takes
both steps for CI, ``make equiv-final`` for the four routed netlists, and
``make equiv-portrait`` proves the portrait layout against C0's synthesized
netlist, from which that layout is built.

``make equiv-final`` was run three times (runs equiv-r1 to equiv-r3) at
commit 799e7e6 on the netlists of the release 1.2 run, between 04:07 and
04:23 UTC on 2026-12-21. During equiv-r1 the machine's load was about 6, and
during equiv-r2 and equiv-r3 it was 20 to 24, from layout and sign-off runs
beside them. Every job gave the same answer in all three runs. The times are
the equivalence tool's own, in seconds, at four threads:

==========================  ============================  ========  ==========  ==========  ==========
candidate                   golden                        answer    equiv-r1    equiv-r2    equiv-r3
==========================  ============================  ========  ==========  ==========  ==========
A0 synthesized              RTL                           proved    14.6        13.7        15.6
grade synthesized           RTL                           proved    13.7        13.4        14.6
C0 synthesized              patched RTL                   proved    12.9        13.8        16.5
A0 routed                   A0 synthesized                proved    21.3        21.2        27.7
B0 routed                   A0 synthesized                proved    21.8        21.5        24.6
grade routed                grade synthesized             proved    17.1        16.8        19.9
C0 routed                   C0 synthesized                proved    18.5        19.3        19.8
A0 synthesized, AND to OR   RTL                           rejected  63.2        71.4        83.2
C0 routed, AND to OR        C0 synthesized                rejected  88.8        114.3       122.5
==========================  ============================  ========  ==========  ==========  ==========

A proof ends with exit 0 and a rejection with exit 1, as the self-tests
require. The whole target took 288, 323 and 367 s, the writing of the RTL
references included. The two A0 steps were also run once at each thread
count from one to six, and both were proved at every count (15 to 30 s for
the synthesized netlist and 23 to 33 s for the routed one, references
included).

The portrait layout's routed netlist, as it stood at 04:11 UTC
(``build/portrait/final.v``, MD5 867fa19029ac1f2aec3a20a0d92f4cbe), was
proved three times by ``make equiv-portrait`` (runs equiv-p1 to equiv-p3):
C0's synthesized netlist against the patched RTL in 15.0, 16.1 and 18.0 s,
and the portrait netlist against it in 23.4, 21.6 and 22.4 s. That layout
was still being closed, so its final netlist must be proved again.
``make signoff`` does not build the portrait yet, and ``equiv-final`` leaves
it out until it does.

The direct job is no longer run, so its answers under the fixed thread count
were not measured beyond one run of the routed A0 netlist at four threads,
which was proved in 50 s.
