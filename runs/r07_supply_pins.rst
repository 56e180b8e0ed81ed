R07: supply pins left unjoined at placement
===========================================

CI at commit 022bea9, step ``flow_check`` (``make flow-check``)::

    supply pin place9931/VDD has no net
    supply pin place9931/VSS has no net
    36576 more supply pins have no net
    Error: check.tcl, 142 11 check failures in mode func

The scan swap creates new flop instances and timing repair adds buffers after
the power grid stage ran ``global_connect``, so none of their supply pins was
on a net. The placement stage now runs ``global_connect`` after the swap and
after detailed placement. Timing was not affected.
