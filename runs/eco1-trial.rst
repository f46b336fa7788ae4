..
   ----------------------------------------------------------------------------
   eco1-trial.rst : trial cell count of backlog promotion
   ----------------------------------------------------------------------------

==========================================
Trial of the first late change
==========================================

Backlog promotion makes a guaranteed head whose queue is full eligible
without tokens. The base design already holds a registered full flag for
every queue and a token debit that stops at zero, so the change is one OR
term in each queue's eligibility and a wider condition on the token
assertion (``eco/eco1_backlog_promotion.patch``). The other candidate of the
offer, taken when the queue is granted, needs no change, because a granted
queue is no longer full in the next cycle.

The patch was applied to a copy of the RTL of commit 39c5e68 and synthesized
with the same script and constraints as the base, at ``NUM_CONN`` = 6::

   make eco1-trial

The counts of both netlists are given below.

.. table:: Base and patched synthesis

   ===============  ==========  ==========  ==========
   figure           base        patched     difference
   ===============  ==========  ==========  ==========
   logic cells      47,597      47,653      +56
   buffers          2,091       2,128       +37
   all cells        49,705      49,798      +93
   std area um2     807,615     808,752     +1,137
   ===============  ==========  ==========  ==========

The difference of whole netlists includes the noise of a new synthesis run,
so it is an upper bound for the patch. The logical change is 30 OR terms, one
for each of the 30 guaranteed queues, against the limit of 150 added cells.
The patch on the routed database is counted again when the change is made.
