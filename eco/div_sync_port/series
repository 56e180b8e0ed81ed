rtl.patch
bench.patch
checks.patch
flow.patch
doc.patch
