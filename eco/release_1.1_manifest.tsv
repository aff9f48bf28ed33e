# hand-off of Basalt-RSE, commit 446a0d973485725aff980eef936ff56d0e8b3207, run release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
file	bytes	sha256	commit	run
cells/approved.txt	7289	e62785d2fe61b74747a756fb3d75151a18518a64c9d6310baad52fbbc9eecb1d	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
cells/cells.tsv	37484	815d5c776c26d74f066bd32967b85b58721b1dc45de9edb99337dff12def3b58	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_slice/census.txt	14214	efa8f1999c2ec32ce712c7ef3dcbef33cef77f21180104a270052b770aff19fe	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_slice/rse_slice.def	73393107	7b7ab98196376511e0481888bb64a902059ca6dfb422f2d54651ecd003e75b6e	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_slice/rse_slice.func.ff.sdc	3049	8c9a17dcc3f4cb045d57b41a4c2e4cc879e05c6a3b429507eea7db7dd28e9159	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_slice/rse_slice.func.ss.sdc	3059	1d458c15ae1e5d48d787bd0e39949885634993bb29090a80f1b8335f2ed64a97	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_slice/rse_slice.func.tt.sdc	3048	22551f6dc28d0a9d5c643aceff2a6da06b9dbcbb785586eab98c7d2d0f63916f	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_slice/rse_slice.gds	88024802	ba0c7713b3c8bfad23e5676d0379433926d3464452947ad1506f5f735e3a40cf	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_slice/rse_slice.lef	574755	8c1f64612b8758d46313ec907d9a4c43f5b3a12c450f862070eb3d9bc6a3e806	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_slice/rse_slice.odb	128033432	6580732713b557193a5cff6b461a2cfdca567f5def01c3e595f2acd27aa03140	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_slice/rse_slice.shift.ff.sdc	2682	3758556d252ca546e017bdb9116fcb6cd7032d023c9e4647bc12740e9bb7f8bd	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_slice/rse_slice.shift.ss.sdc	2692	f61b3feafcfaaa29b55de31dba89b26d0109aba18dc5cf28a0ba505d833deb74	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_slice/rse_slice.shift.tt.sdc	2681	9af038fbb972fcea2488f4f6a7f54874c15bdda90d0d8edc33b2f2fcde5ff874	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_slice/rse_slice.v	6797436	ef26057d126fce3432e0cc3f4b66318a1faa1d397a29e2f6f1b69b71f93c82c8	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_slice/rse_slice_ff.lib	9373078	ccbf1e9dadc6af252d575c3f05678891edb27a73de8bdeff23145823f3a88d41	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_slice/rse_slice_ff.spef	104376270	66a982a512dd8a707317d3153b4a45568e49b31b694e6f8798c7502dfaa78c5c	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_slice/rse_slice_ss.lib	9241300	9a01d2bcc9e29dca4e02b99b1c69863cb27db4663bfcf801b87335e991508c84	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_slice/rse_slice_ss.spef	104376029	f90b4c8f5b3b7b2116227a6018ccab23c1aa075bbb1752ee8a5f4afb78ff866b	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_slice/rse_slice_tt.lib	9067933	db786aad071bbaa170daeb60719102e85f4f177b85a5aae1810343ee62406746	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_slice/rse_slice_tt.spef	104376117	6702169aebb6db5598a0202240cf80554dda386e7a4ecc950ed7251472c18ce8	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_top/census.txt	8979	d854824ff16cf24df578e6cbeec37968beda185a8ee343e1b802dfe289c00424	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_top/rse_top.def	139036214	5ab1d3eb0e6f922b2551b79177c405cda1c9070be7ccfaf66faba6e6df55fa0c	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_top/rse_top.func.ff.sdc	5850	b8688543c868de54fa8d7d8bbe86b7774f1be0efde0dc97933c34032e6ba1230	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_top/rse_top.func.ss.sdc	5850	f1b3d6badf4d99efb97e22cc05bfa3a0a1118a455cc70a74160bf09d9320f92f	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_top/rse_top.func.tt.sdc	5850	618a905380e371c5bd8359c0ebcd1d60252a77f24f129f029b0e6d86fb259928	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_top/rse_top.gds	247631702	63bd50023bb52e3be0a3fe99e5e918f8e86d5dd34e712dceeb3467b24e9f2d42	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_top/rse_top.lef	3191104	b6f237fda1e04a20ddcfd157c814ffb2bfe5eb5a6e042d8a9a0997775e97c543	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_top/rse_top.odb	261592539	78fad4fe091c2a2b30fc6951ac2192190ac3cc09dfc8c131ccb2826054ed879a	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_top/rse_top.shift.ff.sdc	4666	b8a26394cbb3fcaa764f8e8b5ae6e8e958e4a497f3c5d9e6fbb457d07ccaa590	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_top/rse_top.shift.ss.sdc	4666	f1ae264e037bc4e6ae2882f04cba40b9e9385efd03d8ec715368badc72a2b01d	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_top/rse_top.shift.tt.sdc	4666	c9f1f5250df087e5605b8d872e28ef40e321272dd0e83c8a5d0f81b6a1ca2006	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_top/rse_top.v	6324909	2f9b2d23db4286fb6c214b77cf9f5b55863ed7cd9322b7dc7c9c45cf9c6e2acc	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_top/rse_top_ff.lib	42407449	dbb6f3ec5225f79234c5a684ec6ff520ee212d5d619b3530db458915dd69bb21	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_top/rse_top_ff.spef	240983133	682fe0c0d0229d3fd2cf8b26dee2421f7c3e0b018f18decf511bb12a9172e659	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_top/rse_top_ss.lib	41537059	a7e7c60ffe71fa9069aa578a06029ac77fab57d3ffdcfafd62e1fb0ef6f3f031	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_top/rse_top_ss.spef	240983087	6f5e1e84ea15dd726ea5f7b130fb340ba96a72f74d13c2d979d2f5e6af4bbe6e	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_top/rse_top_tt.lib	42752253	776ebd3a7022bf6e4498505df410af33890f0a545cb9afb0825a07b31e1f6b06	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
rse_top/rse_top_tt.spef	240983092	cdf4ef42c75950059b5b1f80e85afde25c737560db592d66038268213809d1d7	446a0d973485725aff980eef936ff56d0e8b3207	release 1.1 build of 4e83d8e at 446a0d9: slice-signoff-5, top-signoff-5
