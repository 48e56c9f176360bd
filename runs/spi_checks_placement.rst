SPI select edge and write floor on the placed design
====================================================

The two SPI timing checks of the final layout (``make spi-csn-edge`` and
``make spi-write-floor``) were first run on placed designs, before and after
the SPI slave and constraint changes of 8e4c4cf. Each design was built with
``make place`` from its own checkout, 8f81eac (before, 2 threads) and run 22's
checkout of 8e4c4cf (after, 14 threads). Parasitics are the placement
estimate at slow (``estimate_parasitics -placement``) and clocks are
propagated through the pads with no tree, so the capture registers see
1.446 ns of ``spi_sck`` latency. The scripts are those of d486d46.

The select edge
---------------

Before the change, no register that only ``rst_n`` clears had a path from
``spi_csn`` other than through the clear of the bit counter and stage, and
that path missed the next rising edge of ``spi_sck`` by up to 2.839 ns::

    spi_csn at 18.0 ns after the falling edge, slow corner: 58 held registers, 0 sampled, worst none ns; through the clear worst -2.839 ns
    FAIL spi_csn edge: 58 registers

The worst path runs from the pad through three ``sg13g2_buf_2`` of the clear
net to ``count[0]``, and from its output through twelve cells of the decode
and its buffers to ``req_next``. It arrives 23.871 ns after the falling edge,
where the register needs it by 21.032 ns. A clock tree
adds about 1 ns of capture latency at most, so the clear cannot be made to
arrive in time, and the slave now enables those registers by ``spi_csn``
itself at the edge. After the change every one of the 58 registers is
sampled, with 0.089 ns to spare on the worst before the tree stage's repair::

    spi_csn at 18.0 ns after the falling edge, slow corner: 58 held registers, 58 sampled, worst 0.089 ns; through the clear worst -2.699 ns
    PASS spi_csn edge

At fast the sampled paths keep 0.798 ns. With ``spi_csn`` at 19.8 ns, the
check's bad input, the worst sampled path misses by 1.711 ns and the check
fails.

The write floor
---------------

The request toggle's path into ``u_req_sync`` was bounded by the crossing
limit of 7.4 ns before the change and is bounded to 2.5 ns after it:

=========================== ============== ============== =================== =======
design                      toggle path    bound          copy at 110 MHz     result
=========================== ============== ============== =================== =======
8f81eac, placed             1.155 ns       7.400 ns       43.76 ns            FAIL
8e4c4cf, placed             0.845 ns       2.500 ns       38.86 ns            PASS
=========================== ============== ============== =================== =======

The copy time is four ``clk`` periods at 110 MHz plus the bound, against the
40 ns for which the last bit is held. At 100 MHz, the check's bad input, the
copy comes at 42.50 ns and the check fails.

Not run here: the typical corner, and either check on a routed or extracted
design. Run 22 runs both on the final layout.
