"""MDIO and flash registers as the host sees them once every frame and command has ended."""

REG_MDIO_COMMAND = 0x20
REG_MDIO_STATUS = 0x22
REG_FLASH_COMMAND = 0x30
REG_FLASH_ADDRESS = 0x31
REG_FLASH_DATA = 0x32
REG_FLASH_STATUS = 0x33

MDIO_REGISTERS = {REG_MDIO_COMMAND, REG_MDIO_COMMAND + 1, REG_MDIO_STATUS, REG_MDIO_STATUS + 1}
FLASH_REGISTERS = {REG_FLASH_COMMAND, REG_FLASH_ADDRESS, REG_FLASH_DATA, REG_FLASH_STATUS}

# the testbench PHYs (tb/top/tb_mdio_phy.sv)
BMCR_RESET = 0x1140
BMSR_FIXED = 0x7949
PHY_ID1 = 0x0A11
PHY_ID2 = 0x5C10
SCRATCH = range(16, 20)

# the testbench flash (tb/top/tb_spi_flash.sv)
FLASH_BYTES = 1 << 24
JEDEC_ID = bytes([0xEF, 0x40, 0x18])
UPDATE_BASE = 0x400000
JUMP_SECTOR = 0xFF0000
QUEUE_WORDS = 32

# opcode: address, data direction, lengths allowed
FLASH_COMMANDS = {
    0x03: (True, "in", range(1, 9)),
    0x05: (False, "in", range(1, 9)),
    0x9F: (False, "in", range(1, 9)),
    0x06: (False, None, range(0, 1)),
    0x04: (False, None, range(0, 1)),
    0x02: (True, "out", range(1, 257)),
    0x20: (True, None, range(0, 1)),
    0xD8: (True, None, range(0, 1)),
}


class Phy:
    def __init__(self):
        self.control = BMCR_RESET
        self.scratch = {register: 0 for register in SCRATCH}

    def read(self, register, link, port):
        # BMSR as the polls leave it: the latched link bit shows the current link
        if register == 0:
            return self.control
        if register == 1:
            return BMSR_FIXED | (int(link) << 5) | (int(link) << 2)
        if register == 2:
            return PHY_ID1
        if register == 3:
            return PHY_ID2 | port
        return self.scratch.get(register, 0)

    def write(self, register, value):
        if register == 0:
            self.control = value & 0x7FFF
        elif register in self.scratch:
            self.scratch[register] = value


class Management:
    def __init__(self, ports):
        self.ports = ports
        self.phys = [Phy() for _ in range(4)]
        self.mdio_command = [0, 0]
        self.mdio_status = [0, 0]
        self.flash_command = 0
        self.flash_address = 0
        self.flash_read = 0
        self.flash_queue = []
        self.protected = False
        self.invalid = False
        self.write_enable = False
        self.aborted = False
        self.memory = {}
        # commands that a management reset will cut once they are written
        self.cut_mdio = [False, False]
        self.cut_flash = False
        # word count carried by a start written before a management reset's clear reaches the
        # host side, for the one case line right after the reset
        self.count_window = None

    def cut_next(self, crossing, side):
        if crossing == "mdio_command":
            self.cut_mdio[side] = True
        else:
            self.cut_flash = True

    def reset(self):
        # the registers restart, the PHYs and the flash keep their state
        self.mdio_command = [0, 0]
        self.mdio_status = [0, 0]
        self.flash_command = 0
        self.flash_address = 0
        self.flash_read = 0
        self.flash_queue = []
        self.protected = False
        self.invalid = False
        self.aborted = False

    def owns(self, address):
        return address in MDIO_REGISTERS or address in FLASH_REGISTERS

    def write(self, address, value, busy=False):
        """busy: the side or the controller is still busy, so a command write starts nothing
        and a program word is dropped."""
        if address in (REG_MDIO_COMMAND, REG_MDIO_COMMAND + 1):
            if busy:
                self.mdio_command[address - REG_MDIO_COMMAND] = value & 0xC3FFFFFF
            else:
                self.mdio_frame(address - REG_MDIO_COMMAND, value)
        elif address == REG_FLASH_COMMAND:
            self.flash_command = value & 0x1FFFF
            if value & (1 << 24) and not busy:
                if self.count_window is not None:
                    self.flash_start_without_words(value & 0xFF, (value >> 8) & 0x1FF,
                                                   self.count_window[0])
                else:
                    self.flash_start(value & 0xFF, (value >> 8) & 0x1FF)
        elif address == REG_FLASH_ADDRESS:
            self.flash_address = value & 0xFFFFFF
        elif address == REG_FLASH_DATA:
            # a word in the reset's window is counted and lost, or dropped, never queued
            if len(self.flash_queue) < QUEUE_WORDS and not busy and self.count_window is None:
                self.flash_queue.append(value)

    def read(self, address):
        if address in (REG_MDIO_COMMAND, REG_MDIO_COMMAND + 1):
            return self.mdio_command[address - REG_MDIO_COMMAND]
        if address in (REG_MDIO_STATUS, REG_MDIO_STATUS + 1):
            return self.mdio_status[address - REG_MDIO_STATUS]
        if address == REG_FLASH_COMMAND:
            return self.flash_command
        if address == REG_FLASH_ADDRESS:
            return self.flash_address
        if address == REG_FLASH_DATA:
            return self.flash_read
        return (int(self.protected) << 1) | (int(self.invalid) << 2) | (int(self.aborted) << 3) \
            | (len(self.flash_queue) << 8)

    # MDIO

    def mdio_frame(self, side, value):
        self.mdio_command[side] = value & 0xC3FFFFFF
        op = (value >> 30) & 3
        address = (value >> 21) & 0x1F
        register = (value >> 16) & 0x1F
        if op not in (1, 2):
            return
        # a frame cut by a management reset reports no answer and never reaches the PHY
        if self.cut_mdio[side]:
            self.cut_mdio[side] = False
            self.mdio_status[side] = (1 << 17) | 0xFFFF
            return
        phy = None
        if address in (1, 2):
            port = 2 * side + address - 1
            phy = None if self.ports[port].silent else self.phys[port]
        if op == 1:
            if phy is not None:
                phy.write(register, value & 0xFFFF)
        elif phy is None:
            self.mdio_status[side] = (1 << 17) | 0xFFFF
        else:
            self.mdio_status[side] = phy.read(register, self.ports[port].phy_link, port)

    # flash

    def flash_start_without_words(self, opcode, length, count):
        """A start that carries the count from before a management reset, whose words the
        reset has emptied. The controller waits 640 ns for each word it needs, so a page
        program or a refused command with words ends aborted and the flash sees nothing."""
        self.protected = self.invalid = self.aborted = False
        row = FLASH_COMMANDS.get(opcode)
        words = (length + 7) // 8 if row is not None and row[1] == "out" else 0
        if row is None or length not in row[2] or count != words:
            self.invalid = True
            self.aborted = count > 0
            return
        if opcode in (0x02, 0x20, 0xD8) and not UPDATE_BASE <= self.flash_address < JUMP_SECTOR:
            self.protected = True
            self.aborted = count > 0
            return
        if words:
            self.aborted = True
            return
        self.flash_queue = []
        self.flash_start(opcode, length)

    def flash_start(self, opcode, length):
        queued = self.flash_queue
        self.flash_queue = []
        self.protected = self.invalid = self.aborted = False
        if self.cut_flash:
            self.cut_flash = False
            self.aborted = True
            return
        row = FLASH_COMMANDS.get(opcode)
        words = (length + 7) // 8 if row is not None and row[1] == "out" else 0
        if row is None or length not in row[2] or len(queued) != words:
            self.invalid = True
            return
        address = self.flash_address
        if opcode in (0x02, 0x20, 0xD8) and not UPDATE_BASE <= address < JUMP_SECTOR:
            self.protected = True
            return

        if opcode == 0x06:
            self.write_enable = True
        elif opcode == 0x04:
            self.write_enable = False
        elif opcode == 0x02:
            data = b"".join(word.to_bytes(8, "big") for word in queued)[:length]
            page = address & ~255
            if self.write_enable:
                for index, byte in enumerate(data):
                    target = page + ((address + index) & 255)
                    self.memory[target] = self.memory.get(target, 0xFF) & byte
            self.write_enable = False
        elif opcode in (0x20, 0xD8):
            size = 4096 if opcode == 0x20 else 65536
            if self.write_enable:
                first = address & ~(size - 1)
                for target in range(first, first + size):
                    self.memory.pop(target, None)
            self.write_enable = False
        else:
            if opcode == 0x03:
                data = bytes(self.memory.get((address + index) % FLASH_BYTES, 0xFF)
                             for index in range(length))
            elif opcode == 0x05:
                data = bytes([int(self.write_enable) << 1] * length)
            else:
                data = bytes(JEDEC_ID[index % 3] for index in range(length))
            self.flash_read = int.from_bytes(data + bytes(8 - length), "big")
