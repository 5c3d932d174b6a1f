Ordering models
===============

``make model`` ran both Murphi models with the rules of the specification,
then once with each rule turned off. The fixed models found no error:

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time (2 threads)
   * - messages
     - 35,264,704
     - 163 s
   * - messages_progress
     - 6,861,264
     - 102 s
   * - pipeline, fold threshold 3
     - 5,588,656
     - 41 s
   * - pipeline, fold threshold 4
     - 20,680,200
     - 167 s

The first versions of the models, written from the plan as it then stood,
failed in six places (A to F in the design review). Each failure was a read
returning a wrong line value or a live index entry pointing at freed words:
a second token hitting a stale request that had already fetched its base, a
stale request refetching inside a fold window, the retired bit tested at entry
select instead of at issue, a retired sample carried into the next fold, store
index writes clearing retired entries, and the fold end freeing words that a
read issued just before the last token had not yet read. The specification and
the slice RTL took the fixes, and every failing case is kept as a negative run
that must fail under ``make model``.

Left out, as ``doc/ordering_models.rst`` says: one line with two one-bit halves
in the message model, a two-line input buffer, no response back-pressure in the
pipeline model, no resets and no credit path.
