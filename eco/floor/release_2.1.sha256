9ac52eb65bc7bff87b5bbc0abced4ae07e67578a607757f2f80963de9d30ed30  rse_slice.def
3004b0074614fd5a95f67e5c45784176fbbce7fdbf6c0cf12af6b0abfec9cc08  rse_top.def
