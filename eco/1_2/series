function.patch
