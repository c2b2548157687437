hornbeam-lzd images and configuration flash
===========================================

The device configures itself from a 16 MiB (128 Mbit) quad-SPI flash on the
configuration pins of bank 8. The flash holds a primary image at address 0,
a golden image at 0x800000, a second copy of the golden image at 0xC00000
and a jump record in its last 256 bytes. At power-up the device loads the
primary image. If the primary does not configure, for example because its
CRC fails after an interrupted update, the device reads the jump record and
loads the golden image instead. You update the primary in the field through
the image-control registers, which never erase or program the golden image
or the sector that holds the jump record, so a failed update still leaves a
device that boots.

Flash layout
------------

.. table:: Flash layout

   ===========  ========  ==========================  ================================  =================
   Region       Start     Size                        Contents                          Erase and program
   ===========  ========  ==========================  ================================  =================
   Primary      0x000000  0x800000 (8 MiB)            primary image                     allowed
   Golden       0x800000  0x400000 (4 MiB)            golden image                      refused
   Alternate    0xC00000  0x3FF000 (4 MiB less 4 KB)  second copy of the golden image   refused
   Jump sector  0xFFF000  0x1000 (4 KB)               erased, jump record at 0xFFFF00   refused
   ===========  ========  ==========================  ================================  =================

Every image starts at the beginning of its region with 256 bytes of 0xFF and
the bit-file header, followed by the bitstream. ecpmulti writes every image
uncompressed and without an SPI mode command, whatever the options of the
bitstream it was given, so the size of an image depends only on the number
of block RAMs that the design initialises:

.. table:: Image size on the LFE5U-85F

   ==============================================  ==============
   Part                                            Bytes
   ==============================================  ==============
   pad, header and commands                        347
   13,294 frames of 142 bytes, CRC and dummy byte  1,927,630
   each initialised block RAM                      2,318
   image with 162 block RAMs (this design)         2,303,493
   image with all 208 block RAMs                   2,410,121
   ==============================================  ==============

The largest possible image therefore fills 29% of the primary region and
about 57% of the golden and alternate regions, so every region holds any
image that the device can take.

The alternate image exists because ecpmulti refuses to build a golden layout
without at least one further image (see `Changing the layout`_). Each image
also carries the address of the next one, which the device uses only when
configuration is restarted by PROGRAMN or a JTAG REFRESH command, never at
power-up. The primary points at the golden image, the golden image at the
alternate, and the alternate back at the primary.

Building the images
-------------------

You build both images with ``make bit``, which packs the routed
configuration of the committed seed:

.. code-block:: sh

   make bit
   make bit IMAGE_ID=4C5A0002 GOLDEN_BIT=/path/to/factory/hornbeam.bit

The target runs ``flow/image.sh CONFIG OUTDIR IMAGE_ID [GOLDEN_BIT]`` and
then checks the flash image. The results go into ``build/flash``:

.. table:: Outputs

   ================  ====================================================================
   File              Contents
   ================  ====================================================================
   ``hornbeam.bit``  primary bitstream, compressed, quad-SPI, 38.8 MHz configuration
                     clock, USERCODE set to the image identifier, for loading over JTAG
   ``flash.bin``     the whole flash from address 0 to the end of the jump record
                     (16,777,018 bytes), to be programmed at address 0
   ``ecpmulti.log``  what ecpmulti reported
   ================  ====================================================================

A release keeps its golden bitstream from an earlier, proven build and
passes it as ``GOLDEN_BIT``. Without it, ``flow/image.sh`` uses the new
primary as the golden image as well and says so. Give the golden image its
own identifier, because IMAGE_ID is then the only way for the management
CPU to tell which of the two images is running.

Image identifier
----------------

The identifier is the ``IMAGE_ID`` variable of the Makefile, eight
hexadecimal digits (4C5A0001 by default). It reaches the device twice:

* synthesis sets the ``IMAGE_ID`` parameter of ``hornbeam_top``, which the
  register IMAGE_ID (address 0x0000) returns,
* ``flow/image.sh`` passes it to ``ecppack --usercode`` in decimal, because
  ecppack does not accept a hexadecimal value there.

ecpmulti keeps the USERCODE of every bitstream it places, so the register
and the JTAG USERCODE of the running image agree. The register value is
fixed at synthesis and the USERCODE at packing, so give the same
``IMAGE_ID`` to the whole ``make bit`` run.

Checking a flash image
----------------------

``scripts/check_flash_image.py`` reads a flash image, walks every bitstream
in it command by command and recomputes every CRC:

.. code-block:: sh

   scripts/check_flash_image.py build/flash/flash.bin --golden-address 0x800000 \
       --flash-bytes 0x1000000 --usercode 4C5A0001

The script fails unless every check below passes. ``make bit`` runs it.

.. table:: Checks

   ================  ==========================================================================
   Check             Passes when
   ================  ==========================================================================
   RTL parameters    FLASH_BYTES and GOLDEN_ADDRESS in ``lzd_regs_flash.sv`` and
                     ``lzd_regs.sv`` equal the options, no instance overrides them, the golden
                     address is a multiple of 64 KB and the protected golden range ends at or
                     below the jump sector
   image size        the file is no longer than the flash
   primary image     a complete bitstream for the LFE5U-85F starts at address 0 behind 0xFF
                     padding and a bit-file header, passes its CRCs and ends below the golden
                     address
   golden image      the same at the golden address, ending inside the protected range
   alternate images  every further image between the golden image and the jump sector is a
                     complete bitstream that passes its CRCs, and is reported as inside or
                     outside the protected range
   jump record       the last 256 bytes hold a preamble and a JUMP command to the golden
                     address, and the rest of the jump sector is erased
   erased gaps       every byte outside the images and the jump record is 0xFF
   USERCODE          the primary's USERCODE equals ``--usercode`` (only with that option)
   IDCODE            every image is for the same device
   ================  ==========================================================================

Protection
----------

Image control takes the aligned range of each erase or page program (4 KB,
32 KB or 64 KB for an erase, 256 bytes for a program) and refuses the command
before anything is sent to the flash when the range:

* touches the golden range, GOLDEN_ADDRESS to GOLDEN_ADDRESS + GOLDEN_BYTES - 1
  (0x800000 to 0xFFEFFF, so the alternate copy is protected too),
* touches the jump sector, FLASH_BYTES - 4096 to FLASH_BYTES - 1 (0xFFF000 to
  0xFFFFFF),
* or lies past the end of the flash.

A refused command sets bit 1 of FLASH_STATUS. Reads are never restricted.

Updating the primary image
--------------------------

The registers are described in the Register map section of the hornbeam-lzd
interface document. A command written while another is busy is rejected,
and FLASH_ADDRESS is ignored while busy, so poll FLASH_STATUS until bit 0
(busy) is clear before you write either of them. After every command, check
bits 1 (refused) and 3 (timed out).

#. Read IMAGE_ID and note which image is running.
#. Write 6 to FLASH_COMMAND, wait, and check that bits 23:16 of FLASH_DATA
   read 0x18, the capacity code of a 16 MiB flash.
#. Take bytes 0x000000 up to the primary's end from the new ``flash.bin``.
   The check prints the end (0x22DD95 for the current design). The rest of
   the primary region stays erased.
#. For each 64 KB block from 0x000000 up to the primary's end:

   #. write the block address to FLASH_ADDRESS and 5 to FLASH_COMMAND, and
      wait for the erase to finish,
   #. for each page of the block that is not all 0xFF, write its 256 bytes
      to FLASH_PAGE (byte *k* of the page goes to bits 8(*k* mod 4) + 7 to
      8(*k* mod 4) of register 0x0080 + *k* / 4), write the page address to
      FLASH_ADDRESS and 2 to FLASH_COMMAND, and wait for the program to
      finish.

#. Verify the whole written range. Write each word address to
   FLASH_ADDRESS and 1 to FLASH_COMMAND, wait, and compare FLASH_DATA
   (first byte in bits 7:0) with the file.
#. Power-cycle the board and read IMAGE_ID again. Use a power cycle rather
   than PROGRAMN or a REFRESH command, because those load the image at the
   running primary's next address, which is the golden image.

If power fails or the update is abandoned at any step, the primary region
holds a partial image, which fails its CRC or lacks its start. At the next
power-up the device then fails to configure from address 0, reads the jump
record at 0xFFFF00 and loads the golden image from 0x800000. The golden image has the same register port and
image control, so you can repeat the update from it. A management reset
during the update ends the running command and can leave one page partly
programmed, so repeat the update from the erase of the block that was being
written.

The fallback has been checked only in the layout of the flash image. It has
not been tried on a board.

Changing the layout
-------------------

The layout is set in three places, which must agree: the parameters
FLASH_BYTES, GOLDEN_ADDRESS and GOLDEN_BYTES in ``lzd_regs.sv`` and
``lzd_regs_flash.sv``, the ecpmulti command in ``flow/image.sh``, and the
options of the check in the Makefile. The check fails when the first and the
last disagree with each other or with the image.

ecpmulti (Project Trellis 1.4) has these rules, which are not obvious from
its help text:

* ``--golden`` needs at least one ``--address``, and one more ``--input``
  than ``--address``. Without an address it aborts.
* Images are placed on a 64 KB grid, but the jump record gets the golden
  address exactly as given. Keep the golden address on the grid.
* Addresses are read like C literals, so a leading zero makes them octal.
* Nothing stops the last image from running into the jump record or past the
  end of the flash. The alternate address must leave room for the largest
  image below the jump sector, so it can be at most 0xDB0000.
