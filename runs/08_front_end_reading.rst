Delay line read differently by two front ends
=============================================

The first mutant run at the lane level stopped before drawing any mutant: with no
mutant on, the workload run failed on the RTL as the mutation front end reads it
(``carrier 0 delivered no aligned window``, and no window at all), although it passed
in the simulator.

A probe showed the link up and samples flowing but no marks. Each lane unit was then
put through the same front end and run in its own unit bench; the delay line failed
(``MISMATCH cycle 1317: delay: xl c2 p73``). Comparing its registers with the RTL's
cycle by cycle showed the gather word holding only its lowest nibble: the write
``gather_word[4*write_nibble +: 4]`` came out truncated in that reading. The window
buffer's read select had the same form.

Both now index packed arrays directly (``gather_word[write_nibble]``). The unit bench
passes in both readings, and the bench, coverage and mutant checks then ran at both
levels.
