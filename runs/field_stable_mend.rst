Register block: the field_stable assertion on performed accesses
================================================================

The assertion ``field_stable`` of the register block (``rtl/top/wsf_regs.sv``), which came with
the register mend of ``f7b7631`` (``register_mend.rst``), fired at ``02f0ca4`` on legal input: a
core reset that ends as the master finishes an acknowledged access.

Cause and fix
-------------

A core reset clears ``request_seen`` and the request synchronizer, so a request still held when
the core side leaves reset is taken a second time (``request_sync & !request_seen``) at the
fifth core edge after ``core_rst_n`` rises. A master that saw ``reg_ack`` high before the reset
lowered it may end the access at the ``reg_clk`` edge just before that take: it lowers
``reg_req`` and changes the fields in the same cycle. The assertion checked every take, so it
fired, although that take is never performed: the request falls two core cycles later, long
before the initialization lets ``captured`` rise.

Each take now keeps whether the fields changed in the core cycle before it
(``take_changed``), and the assertion checks that flag in the cycle in which the access is
performed (``rst_n && perform``). The flag, the copy of the fields and the assertion stand
under ```ifndef SYNTHESIS``. The bank's RTL is unchanged.

Testbench runs
--------------

The locked testbench's ``resets`` run has a new case: a ``CONTROL`` write, a core reset of 8
cycles moved one core cycle at a time against the end of the access while the master lowers
``reg_req`` and changes the fields to a ``THRESHOLD`` write, then ``CONTROL`` and
``THRESHOLD`` read back. ``signoff run signoff/wsf_top.toml --only lock,design,bench`` (and
``wsf_top_1200.toml`` for 833 ps), each with ``--out`` in a scratch folder:

.. list-table::
   :header-rows: 1

   * - RTL
     - 909 ps
     - 833 ps
   * - ``02f0ca4``
     - ``resets`` fails: ``Assertion failed in wsf_tb.dut.u_regs.field_stable: wsf_regs: access
       fields taken in a core cycle in which they changed``; 14 of 15 items pass
     - ``resets`` fails with the same line; 14 of 15 items pass
   * - ``0547add``
     - 15 of 15 pass; the end of the request fell from -9 to 13 core cycles after
       ``core_rst_n`` rose
     - 15 of 15 pass; from -7 to 16 core cycles
   * - ``0547add`` with the take condition set back to ``request_sync & !captured`` in a
       scratch copy
     - ``resets`` fails: ``Assertion failed in wsf_tb.dut.u_regs.field_stable: wsf_regs: access
       performed with fields taken in a core cycle in which they changed``, once, at 22,680 ns,
       in the case of a write cut off by ``reg_rst_n`` at the end of the initialization
     - not run

So the mended check is quiet on the legal input and still fires for an access performed with
fields that changed in the core cycle before they were taken. ``make xcheck`` passes.

Netlists
--------

Synthesis reads the RTL with ``-D SYNTHESIS --ignore-assertions``. Four syntheses of the top at
909 ps with the flow's settings, each in a scratch folder:

.. list-table::
   :header-rows: 1

   * - RTL
     - netlist against that of ``02f0ca4``'s build
   * - ``02f0ca4`` again
     - byte-identical (synthesis repeats)
   * - the mend with the flag and the copy of the fields in synthesized code
     - different: 11,237 instances against 11,239, about 104,700 lines of ``diff``
   * - the same with only the flag under ```ifndef SYNTHESIS``
     - different: 11,267 instances, about 104,600 lines
   * - ``0547add``: the flag, the copy and the assertion under ```ifndef SYNTHESIS``
     - different: 11,244 instances (11,238 standard cells against 11,233), about 105,100 lines

At ``02f0ca4`` the copy of the fields and the empty conditional left by the ignored assertion
were read by synthesis and removed as unread logic; with any change to them, ABC maps the top
differently. The two grades' top netlists are identical to each other, as before. The bank's
netlist is unchanged (its inputs do not include the top's RTL). So the top was laid out again
at both grades, once, by the flow of ``0547add``; from now on the checker's code no longer
reaches synthesis.
