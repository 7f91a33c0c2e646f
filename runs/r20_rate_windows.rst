============================================
R20 Lookup rate on random slices in windows
============================================

The lookup rate with each request's slice drawn at random was stated from
one 2,000-cycle window a seed, counted at the responses. The bench's
``test=rate_windows`` (commit 321f70e) counts the requests accepted at the
client ports instead, with every port offering a request in every cycle,
every client ready and every lookup a hit, in 20 windows of 2,000 cycles
after a warm-up of 2,000. ``make rate-windows`` runs it at seeds 1 to 32.
The run fails if a port stops offering or a client stops being ready in a
window, if a Translation Request is sent, or if a line is not parsed.

``make rate-windows`` on commit 321f70e (RTL of commit 01c8db0), 11 s at
four jobs::

   640 windows of 2000 cycles over 32 seeds
   mean 3.9055, standard error 0.0015 (seed means), 0.0013 if the windows were independent
   one window: standard deviation 0.0322, lowest 3.7910 (seed 19, window 5)
   windows under 3.9: 244 of 640 (38.1%)
   windows under 3.879: 118 of 640 (18.4%)
   rate-windows: PASS (32 of 32 runs finished with every window parsed)

The standard error is taken from the 32 seed means, because successive
windows of one run are correlated (lag-one correlation 0.12). The seed
means range from 3.885 (seed 11) to 3.918. The first ten windows average
3.9065 and the last ten 3.9044, so the warm-up is long enough.

The interface specification (section 4.1) and the design plan (section
4.2.1) now state the mean over the 640 windows and the spread of one
window. The sign-off goal of 3.9 is judged on the bench's own run at seed 1
and is not changed by this run. About two windows in five fall under 3.9,
so a measurement over one window can miss the goal by chance.
