Credit protocol models
======================

``make model`` ran both Murphi models and their deliberate faults, four threads each:

.. code-block:: text

   PASS credit_messages:  23119872 states, 101121024 rules fired in 67s.
   PASS credit_messages_FORGET_HELD: fault found: receive buffer overflow
   PASS credit_pipeline:  219392 states, 1477112 rules fired in 2s.
   PASS credit_pipeline_STALE_COUNT: fault found: device buffer overflow
   PASS credit_pipeline_FCTBS_AT_HANDOVER: fault found: FCTBS does not match the blocks received

The first try of the message model with counters wrapping at 4096 had not finished after five minutes (335
million states), so the counters wrap at 8 in the committed model. The pipeline model first used a two-cycle
update of the device's FCCL; the receive path measured three, and the model was run again at three.

What the models decided is in the specification's section on the credit protocol. The models leave out cut and
bad packets, the link reset and the receive side's ABR pipeline.
