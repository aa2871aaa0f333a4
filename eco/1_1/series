function.patch
flow.patch
