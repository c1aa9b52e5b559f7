Release 1.2 rebuilt from its commit
===================================

Release tags do not travel with the repository, so each release is named by
its commit. To show that release 1.2 still builds from its commit, a clean
clone was checked out at ``605332a`` with an empty build folder, and
``make synth``, ``make place`` and ``make finish-ofi_bank finish-ofi_frontend
finish-ofi_engine`` rebuilt every level to GDS in 11.5 minutes (run
``rebuild-1``, beside other work). The results were compared with the
``signoff-8`` build, from which release 1.2 was signed off.

=========================== ================= ================= =======
File                        ``rebuild-1``     ``signoff-8``     Result
=========================== ================= ================= =======
``ofi_bank/synth.v``        3e7fdacbd92f96a6  3e7fdacbd92f96a6  equal
``ofi_bank/final.def``      b4be554e8e21b9a0  b4be554e8e21b9a0  equal
``ofi_bank/final.v``        9c4793561c68f1bd  9c4793561c68f1bd  equal
``ofi_frontend/synth.v``    45330bab01d56c14  45330bab01d56c14  equal
``ofi_frontend/final.def``  676952a7dd655ee4  676952a7dd655ee4  equal
``ofi_frontend/final.v``    1b203f58588c4128  1b203f58588c4128  equal
``ofi_engine/synth.v``      1c3073bc6ab2ceac  1c3073bc6ab2ceac  equal
``ofi_engine/final.def``    76467d5d8fd807ea  76467d5d8fd807ea  equal
``ofi_engine/final.v``      81aa2b98a9f2dff0  81aa2b98a9f2dff0  equal
=========================== ================= ================= =======

The figures are the first 16 hex digits of each file's SHA-256. The GDS files
differ as files, because each records the time at which it was written. With
the dates in the library and structure headers set to zero, the three GDS
files of ``rebuild-1`` equal those of ``signoff-8`` (bank b7cb426a202d542d,
front end 1e38d524e3def6b1, engine aeafea006918940f).

The sign-off command was not run on ``rebuild-1``, because its inputs are
equal to those that ``signoff-8`` judged.
