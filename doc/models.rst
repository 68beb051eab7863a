Murphi models
=============

Two small Murphi models check the link's credit protocol and the receive
buffer's row pointers before the RTL is written. They run on Rumur (Debian
package ``rumur``). ``make -C model`` generates each verifier with four
threads, compiles it with ``-O2 -mcx16`` and fails if a model reports an error
or runs past five minutes. The runs are kept out of CI.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - case
     - stimulus and expected result
     - test
   * - model 1
     - The far end loses the link right after this port went up, while its
       last ack-1 training sets are still arriving. The port must retrain
       once, re-take ``A`` and ``F``, and never overflow the far end's buffer.
     - ``errors``
   * - model 2
     - The far end goes up with the shortest latency the bench allows and
       sends a data packet at once. The port must take the packet.
     - ``errors``
   * - model 3
     - With the host stalled and the receive buffer nearly full, a data packet
       arrives with its length corrupted to 32. No unread word may change,
       ``CRC_ERRORS`` counts one and every credit returns.
     - ``errors``
   * - model 4
     - Two link losses in quick succession while training sets are in flight.
       The counts must match after the retrain.
     - ``errors``
   * - model 5
     - The receive commit pointer at every step of a 17-row packet, with the
       Gray assertions on.
     - ``workload``
