#include <vector>

#include "check.h"
#include "core/model.h"
#include "core/timing.h"

using namespace lihir;

namespace {

std::string folder;

std::string write(const std::string& name, const std::vector<std::string>& lines) {
  std::string path = folder + "/" + name + ".paths.tsv";
  std::string text;
  for (const std::string& line : lines) text += line + "\n";
  check::writeText(path, text);
  return path;
}

// Passes when reading throws an InputError that names the file and the line
void refused(const std::string& path, int line, const std::string& what) {
  std::string message;
  bool typed = false;
  try {
    readPaths(path);
  } catch (const InputError& error) {
    typed = true;
    message = error.what();
  } catch (const std::exception& error) {
    message = std::string("not an InputError: ") + error.what();
  }
  std::string place = std::filesystem::path(path).filename().string() + ":" + std::to_string(line) + ":";
  CHECK(typed && message.find(place) != std::string::npos, what + " [" + message + "]");
}

void accepted(const std::string& path, const std::string& what) {
  std::string message = "read";
  try {
    readPaths(path);
  } catch (const std::exception& error) {
    message = error.what();
  }
  CHECK(message == "read", what + " [" + message + "]");
}

const TimingPath* find(const PathList& list, bool hold, const std::string& endpoint) {
  for (const TimingPath& path : list.paths)
    if (path.hold == hold && path.endpoint == endpoint) return &path;
  return nullptr;
}

std::string names(const std::vector<std::pair<std::string, double>>& stages) {
  std::string text;
  for (const auto& [net, delay] : stages) text += (text.empty() ? "" : " ") + net;
  return text;
}

}  // namespace

int main() {
  folder = check::scratch("core_paths");
  const std::string reserves[] = {"reserve\tsetup\t0.0200", "reserve\thold\t0.0100"};

  // VERSION 2
  std::string second = write("second", {"#lihir paths 2", reserves[0], reserves[1],
                                        "path\tsetup\tclk\tff2/D\t0.1500\tclk_launch\t0.0600\td0\t0.2000",
                                        "path\thold\tclk\tff2/D\t0.0400\tclk_capture\t0.1200",
                                        "early\thold\tclk\tff2/D\tclk_launch\t0.0500\td0\t0.1100\td1\t0.0700",
                                        "path\thold\tvclk\tout\t0.3000",
                                        "early\thold\tvclk\tout\tin\t0.0010\tn1\t0.0400"});
  try {
    PathList list = readPaths(second);
    CHECK(list.paths.size() == 3, "version 2 gives three paths, " + std::to_string(list.paths.size()));
    CHECK_NEAR(list.holdReserve, 0.010, 1e-9, "hold reserve");
    const TimingPath* setup = find(list, false, "ff2/D");
    const TimingPath* hold = find(list, true, "ff2/D");
    const TimingPath* bare = find(list, true, "out");
    CHECK(setup && names(setup->stages) == "clk_launch d0" && setup->early.empty(),
          "the setup path keeps its late stages and has no early ones");
    CHECK(hold && names(hold->stages) == "clk_capture" && names(hold->early) == "clk_launch d0 d1",
          "the early stages belong to the hold path of ff2/D (" + (hold ? names(hold->early) : std::string("none")) + ")");
    if (hold && hold->early.size() == 3) CHECK_NEAR(hold->early[1].second, 0.110, 1e-9, "delay of the early stage d0");
    CHECK(bare && bare->group == "vclk" && bare->stages.empty() && names(bare->early) == "in n1",
          "a hold path without late stages is read with its early ones");
    if (bare) CHECK_NEAR(bare->slack, 0.300, 1e-9, "slack of the hold path without late stages");

    // The planners budget the late stages alone
    std::map<std::string, double> shares = pathShares(list, true);
    CHECK(shares.count("clk_capture") && !shares.count("d0") && !shares.count("d1") && !shares.count("n1"),
          "hold shares go to the capture clock and never to an early stage");
  } catch (const std::exception& error) {
    CHECK(false, std::string("version 2 is read: ") + error.what());
  }

  // VERSION 1
  std::string first = write("first", {"#lihir paths 1", reserves[0], reserves[1],
                                      "path\tsetup\tclk\tff2/D\t0.1500\tclk_launch\t0.0600\td0\t0.2000",
                                      "path\thold\tclk\tff2/D\t0.0400\tclk_capture\t0.1200"});
  try {
    PathList list = readPaths(first);
    const TimingPath* hold = find(list, true, "ff2/D");
    CHECK(list.paths.size() == 2 && hold && names(hold->stages) == "clk_capture" && hold->early.empty(),
          "version 1 is still read, without early stages");
  } catch (const std::exception& error) {
    CHECK(false, std::string("version 1 is read: ") + error.what());
  }
  refused(write("first_early", {"#lihir paths 1", reserves[0], reserves[1],
                                "path\thold\tclk\tff2/D\t0.0400\tclk_capture\t0.1200",
                                "early\thold\tclk\tff2/D\td0\t0.1100"}),
          5, "version 1 refuses an early record");

  // STAGE-LESS PATH RECORDS
  std::string bare = "path\thold\tvclk\tout\t0.3000";
  std::string bareEarly = "early\thold\tvclk\tout\tin\t0.0010";
  accepted(write("second_bare", {"#lihir paths 2", reserves[0], reserves[1], bare, bareEarly}),
           "version 2 takes a hold path record without stages that has early ones");
  refused(write("first_bare", {"#lihir paths 1", reserves[0], reserves[1], bare}), 4,
          "version 1 refuses a path record without stages");

  // EARLY RECORDS OUT OF PLACE
  std::string hold = "path\thold\tclk\tff2/D\t0.0400\tclk_capture\t0.1200";
  std::string early = "early\thold\tclk\tff2/D\td0\t0.1100";
  refused(write("early_first", {"#lihir paths 2", reserves[0], reserves[1], early, hold}), 4,
          "an early record before any path is refused");
  refused(write("early_setup", {"#lihir paths 2", reserves[0], reserves[1],
                                "path\tsetup\tclk\tff2/D\t0.1500\td0\t0.2000", early}),
          5, "an early record after the setup path of its endpoint is refused");
  refused(write("early_other", {"#lihir paths 2", reserves[0], reserves[1], hold,
                                "path\thold\tclk\tff1/D\t0.0500\tclk_capture\t0.1200", early}),
          6, "an early record after the hold path of another endpoint is refused");
  refused(write("early_group", {"#lihir paths 2", reserves[0], reserves[1],
                                "path\thold\tvclk\tff2/D\t0.0400\tclk_capture\t0.1200", early}),
          5, "an early record after the hold path of another group is refused");
  refused(write("early_side", {"#lihir paths 2", reserves[0], reserves[1],
                               "path\tsetup\tclk\tff2/D\t0.1500\td0\t0.2000", "early\tsetup\tclk\tff2/D\td0\t0.1100"}),
          5, "an early record of a setup path is refused");
  refused(write("early_twice", {"#lihir paths 2", reserves[0], reserves[1], hold, early, early}), 6,
          "a second early record of one path is refused");

  return check::finish();
}
