Run 103: regions for the stations and the fetch ingress
=======================================================

In run 102 the placer pulled stations 0 and 3 toward the centre (their cells
averaged x = 283 and 616 um, against pair centres of 111 and 764 um) and left
the fetch ingress at x = 369 um instead of the west end. We held each station
in an inclusive region of the spine in front of its pair, and the fetch
ingress in a 40 um region at the west end.

The placer did not take the regions well. It warned that the density target
was too low for the free area, legalization moved cells up to 380 um, and
internal paths of the large-page array broke apart:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   max displacement          380.0 u
   u_large_page.touch_pending[1] to u_large_page.clear_pending[13]   -6926.2

A trial with the fetch ingress region alone still moved cells 262 um and
ended at -498 ps, so the regions themselves were the cause.

=========================== ============ ============
figure                      run 102      run 103
=========================== ============ ============
setup WNS, func (ps)        -163.0       -6926.2
setup TNS, func (ps)        -15528.1     -2226239.4
cells                       43,472       48,242
=========================== ============ ============

We dropped the regions. The stations meet timing where the placer puts
them, and the clock tree will have to reach them there.
