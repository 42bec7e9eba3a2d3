Top placement on the lane's views
=================================

``make top-place`` (6 threads) placed the top with the four lanes as hardened
blocks, read from the lane's abstract and slow-corner Liberty view, written
from the placed lane's database. The die is 3,645.60 x 2,430.54 um (1.500:1),
the core 3,630.24 x 2,415.42 um, the spine 200.34 um and the plain channel
between the west and east pairs 26.40 um. Utilization counting the lanes is
57.0% after placement.

Global placement ended far from timing::

   global placement: wns -45.36 ns, tns -25355 ns
   design repair:    wns -1.383 ns, tns -37.5 ns
   timing repair:    wns +0.536 ns, tns 0
   detailed placement: wns +0.541 ns, tns 0

The miss at global placement was the unbuffered core reset net of the top,
with 639 loads, before repair; design repair buffered it. The worst path left
after repair is ``rst_n`` into the lanes' ``rst_n`` pins (+0.54 ns), where the
lane's view keeps 2.65 ns of the 4.5 ns bound for itself. The worst
register-to-register path starts inside lane 3 at ``bist_idle`` and ends at
the BIST controller's state register after four gates (+0.98 ns).

On the 12-bit lane (commit ``b6af26a``) the same flow gave +0.619 ns, TNS 0,
and 48 of 48 floorplan checks passed. Hold, the clock tree and routing were
not run at this stage.
