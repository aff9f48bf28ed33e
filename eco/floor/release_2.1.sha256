9ac52eb65bc7bff87b5bbc0abced4ae07e67578a607757f2f80963de9d30ed30  rse_slice.def
